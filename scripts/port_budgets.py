import sys
import tomllib

config, mode = sys.argv[1:3]


def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


# port budgets of the configuration and of the limits that it includes, for one mode
settings = load(config)
entries = settings.get("timing", {}).get("port", [])
if "include" in settings:
    entries = load(settings["include"]).get("timing", {}).get("port", []) + entries
budgets = []
for entry in entries:
    if "modes" in entry and mode not in entry["modes"]:
        continue
    for direction in ("input", "output"):
        if direction + "_ns" in entry:
            low, high = entry[direction + "_ns"]
            budgets.append("{%s %g {%s}}" % (direction, high, " ".join(entry["name"])))
if not budgets:
    sys.exit("port_budgets: %s gives no port budget in mode %s" % (config, mode))
print(" ".join(budgets))
