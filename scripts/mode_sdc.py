import sys
import tomllib

config, mode, output = sys.argv[1:4]
with open(config, "rb") as file:
    modes = {entry["name"]: entry for entry in tomllib.load(file).get("mode", [])}
if mode not in modes:
    sys.exit("mode_sdc: %s has no mode %s" % (config, mode))

# Constraints that read the sample period take the layout's default without it, so the written file must set it
# to stand for its grade alone.
entry = modes[mode]
texts = {}
for path in entry["sdc"]:
    with open(path) as file:
        texts[path] = file.read().rstrip("\n")
if "SMP_PERIOD_NS" not in entry.get("vars", {}) and any("SMP_PERIOD_NS" in text for text in texts.values()):
    sys.exit("mode_sdc: mode %s of %s sets no SMP_PERIOD_NS, which its constraints read" % (mode, config))

# the mode's files in order, with the variables that sign-off sets before it reads them
lines = ["# mode %s, written from %s" % (mode, " and ".join(entry["sdc"])), "set ::SIGNOFF_MODE %s" % mode]
lines += ["set ::%s {%s}" % (name, value) for name, value in entry.get("vars", {}).items()]
for path in entry["sdc"]:
    lines += ["", "# %s" % path, texts[path]]
with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
