import sys

from def_text import net_entries

patched_def, routed_def, changed_list, spliced_def = sys.argv[1:5]
with open(changed_list) as stream:
    changed = stream.read().split()
routed = net_entries(routed_def)
escaped = {name.replace("\\", ""): name for name in routed}
missing = [name for name in changed if name not in escaped]
if missing or len(routed) != len(changed):
    sys.exit(f"splice: the scratch route holds {len(routed)} nets for {len(changed)} changed, "
             f"missing {' '.join(missing)}")

# SPLICE
# Each changed net's entry in the patched DEF, which has no wiring, takes the routed entry.
count = 0
with open(patched_def) as source, open(spliced_def, "w") as target:
    in_nets = False
    skipping = False
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            skipping = name in escaped
            if skipping:
                target.writelines(routed[escaped[name]])
                count += 1
        if not skipping:
            target.write(line)
        elif line.rstrip().endswith(";"):
            skipping = False
if count != len(changed):
    sys.exit(f"splice: {count} of {len(changed)} changed nets found in {patched_def}")
print(f"splice: {count} routed nets into {spliced_def}")
