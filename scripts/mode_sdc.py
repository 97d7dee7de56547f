import sys
import tomllib

config, mode, output = sys.argv[1:4]
with open(config, "rb") as file:
    modes = {entry["name"]: entry for entry in tomllib.load(file).get("mode", [])}
if mode not in modes:
    sys.exit("mode_sdc: %s has no mode %s" % (config, mode))

# the mode's files in order, with the variables that sign-off sets before it reads them
entry = modes[mode]
lines = ["# mode %s, written from %s" % (mode, " and ".join(entry["sdc"])), "set ::SIGNOFF_MODE %s" % mode]
lines += ["set ::%s {%s}" % (name, value) for name, value in entry.get("vars", {}).items()]
for path in entry["sdc"]:
    with open(path) as file:
        lines += ["", "# %s" % path, file.read().rstrip("\n")]
with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
