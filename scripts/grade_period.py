import sys
import tomllib

# the sample period that every mode of a grade's configurations gives the constraints
periods = {}
for config in sys.argv[1:]:
    with open(config, "rb") as file:
        for entry in tomllib.load(file).get("mode", []):
            periods["%s mode %s" % (config, entry["name"])] = entry.get("vars", {}).get("SMP_PERIOD_NS")
values = set(periods.values())
if not periods or len(values) != 1 or None in values:
    sys.exit("grade_period: the modes do not agree on one SMP_PERIOD_NS: %s" % periods)
print(values.pop())
