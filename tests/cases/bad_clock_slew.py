import sys

# The net between the lane's two clock delay buffers gets 20 fF, which takes the HB4xp67 driving it to about 200 ps
# at the fast corner.
NET = "lane_late_first"
CAPACITANCE = 0.02


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    in_net = False
    in_caps = False
    edits = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["*D_NET", NET]:
            lines[index] = f"*D_NET {NET} {CAPACITANCE}"
            in_net = True
            edits += 1
        elif in_net and fields[:1] == ["*CAP"]:
            in_caps = True
        elif in_net and fields[:1] == ["*END"]:
            in_net = False
            in_caps = False
        elif in_caps and len(fields) == 3 and fields[1].startswith(f"{NET}:"):
            lines[index] = f"{fields[0]} {fields[1]} {CAPACITANCE}"
            edits += 1

    # The net's total and its one node must both be raised, or the copy holds no fault.
    if edits != 2:
        sys.exit(f"{source}: expected the total and one node capacitance of {NET}, changed {edits}")
    with open(target, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
