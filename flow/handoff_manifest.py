import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", type=pathlib.Path, required=True)
parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--revisions", nargs="+", required=True)
parser.add_argument("--memory-pattern", default="fakeram")
parser.add_argument("--estimate-corners", nargs="*", default=[])
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        sys.exit("no commit: the manifest must be written in a git checkout")
    return commit + ("+changes" if changed else "")


def database(level, revision):
    folder = arguments.build / level
    return folder / "b0" / "14_final.odb" if revision == "b0" else folder / "14_final.odb"


def expected_views(level):
    yield f"{level}.gds", "gds", "-"
    yield f"{level}.lef", "lef", "-"
    for corner in CORNERS:
        yield f"{level}_{corner}.lib", "liberty", corner
    yield f"{level}.v", "netlist", "-"
    yield f"{level}.spef", "spef", "all corners"
    for mode in MODES:
        yield f"{level}_{mode}.sdc", "sdc", mode


# MEMORIES
# A level rests on the memories' models where its netlist instantiates a memory, or a level that does.
cell_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(")


def instantiated(netlist):
    cells = set()
    if netlist.is_file():
        with open(netlist, errors="replace") as reader:
            for line in reader:
                match = cell_line.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


# Every netlist of the revision is read, so that a top handed off alone still finds its partitions' memories.
memory_levels = {}
for revision in arguments.revisions:
    cells = {netlist.stem: instantiated(netlist) for netlist in (arguments.handoff / revision).glob("*/*.v")}
    with_memories = {level for level in cells
                     if any(cell.startswith(arguments.memory_pattern) for cell in cells[level])}
    while True:
        users = {level for level in cells if cells[level] & with_memories} - with_memories
        if not users:
            break
        with_memories |= users
    memory_levels[revision] = with_memories

# VIEWS
commit = checkout_commit()
rows = []
missing = []
databases_missing = []
for revision in arguments.revisions:
    for level in arguments.levels:
        source = database(level, revision)
        database_sha = sha256(source) if source.is_file() else "no database"
        if not source.is_file():
            databases_missing.append(f"{revision}/{level}: {source}")
        for name, kind, corner in expected_views(level):
            path = arguments.handoff / revision / level / name
            relative = f"{revision}/{level}/{name}"
            note = ""
            if kind == "liberty" and corner in arguments.estimate_corners and level in memory_levels[revision]:
                note = "estimate, memories at their typical model"
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(relative)
                rows.append((relative, level, revision, kind, corner, "MISSING", commit, database_sha, note))
                continue
            rows.append((relative, level, revision, kind, corner, sha256(path), commit, database_sha, note))

# MANIFEST
headings = ("File", "Level", "Revision", "Kind", "Corner or mode", "SHA-256", "Commit", "Database SHA-256", "Note")
widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(headings)]
rule = "  ".join("=" * width for width in widths)


def table_line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


title = "Devizes-MRG hand-off views"
text = [title, "=" * len(title), ""]
text.append(f"Written by flow/handoff_manifest.py on {datetime.date.today().isoformat()} in a checkout at commit "
            f"{commit}. Each view comes from its level's build folder for A0 and from its b0/ folder for B0, and each "
            "SDC from the level's constraints of that revision with the files that they source written in. The "
            "database column gives the SHA-256 of the routed database that the views of a level and revision "
            "come from.")
text.append("")
text.append("One extraction serves every corner, because the platform gives one set of extraction rules. "
            "Liberty marked as an estimate was timed with the memories' typical model, the only one the kit "
            "gives, at that corner.")
text.append("")
if missing:
    text.append(f"Incomplete: {len(missing)} views missing.")
    text.append("")
text += [rule, table_line(headings), rule]
text += [table_line(row) for row in rows]
text += [rule, ""]

arguments.handoff.mkdir(parents=True, exist_ok=True)
manifest = arguments.handoff / "MANIFEST.rst"
manifest.write_text("\n".join(text))

for item in missing:
    print(f"FAIL missing: {item}")
for item in databases_missing:
    print(f"FAIL database: {item}")
print(f"hand-off of {' '.join(arguments.levels)} ({' '.join(arguments.revisions)}): {len(rows) - len(missing)} "
      f"views, {len(missing)} missing, manifest {manifest}")
sys.exit(1 if missing or databases_missing else 0)
