import re
import sys

# Copies a SPEF without the first net that crosses into a sector, so that
# flat timing finds a loaded driver without parasitics. The SPEF names the
# sector instances through its name map, so their indices are looked up
# there first.
source, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()
head, *nets = text.split("\n*D_NET ")
sectors = set(re.findall(r"^(\*\d+) u_sector\d+$", head, re.MULTILINE))
if not sectors:
    sys.exit(f"{source} names no sector instance")
dropped = None
kept = []
for net in nets:
    connections = net.split("*CAP")[0]
    instances = set(re.findall(r"^\*I (\*\d+):", connections, re.MULTILINE))
    if dropped is None and instances & sectors:
        dropped = net.split()[0]
        continue
    kept.append(net)
if dropped is None:
    sys.exit(f"{source} has no net into a sector")
with open(target, "w") as stream:
    stream.write("\n*D_NET ".join([head] + kept))
print(f"dropped net {dropped}")
