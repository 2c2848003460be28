import sys

# Copies a SPEF without the first net that crosses into a sector, so that
# flat timing finds a loaded driver without parasitics.
source, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()
head, *nets = text.split("\n*D_NET ")
dropped = None
kept = []
for net in nets:
    connections = net.split("*CAP")[0]
    if dropped is None and "u_sector" in connections:
        dropped = net.split()[0]
        continue
    kept.append(net)
if dropped is None:
    sys.exit(f"{source} has no net into a sector")
with open(target, "w") as stream:
    stream.write("\n*D_NET ".join([head] + kept))
print(f"dropped net {dropped}")
