import argparse
import pathlib
import re
import sys

# The project's SDC files read each other by paths from the top of the checkout. The hand-off copy
# takes their text in place of each such source line, so that it reads on its own. A source line with
# an absolute path stays as it is.
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def flatten(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and not match.group(1).startswith("/"):
            included = pathlib.Path(match.group(1))
            if not included.is_file():
                sys.exit(f"{path}: no file {included}")
            lines.append(f"# {included.name}")
            lines.extend(flatten(included, seen | {path}))
            lines.append(f"# end of {included.name}")
        else:
            lines.append(line)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

arguments.output.write_text("\n".join(flatten(arguments.sdc, set())) + "\n")
