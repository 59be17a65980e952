# Hand-off manifest

import hashlib
import json
import os
import subprocess
import sys

handoff = sys.argv[1]
signoff_dir = os.environ.get("SIGNOFF_DIR", "build/signoff")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


# Name the commit, and say whether the checkout differs from it
commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
lines = [f"commit {commit}" + (" with uncommitted changes" if changes else "")]

# Name each level's sign-off run and build folder, as LEVEL or LEVEL:RUN:FOLDER
runs = []
for argument in sys.argv[2:]:
    level, run, folder = (argument.split(":") + [None, None])[:3]
    runs.append((level, run or level, folder or os.path.join("build", level)))
levels = [level for level, _, _ in runs]

# Take each level's verdict from its sign-off report
#
# The report lists the sha256 of the files it judged, so the verdict is said
# to hold only where its GDS is the one handed over.
for level, run, folder in runs:
    report_path = os.path.join(signoff_dir, run, "report.json")
    gds = os.path.join(handoff, level, f"{level}.gds")
    label = level if run == level else f"{level} ({run})"
    if not os.path.exists(report_path):
        lines.append(f"signoff {label}: no sign-off report at {report_path}, so no sign-off run has passed on these files")
        continue
    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report.get("verdict", "none")
    judged = report.get("inputs", {}).get(f"{folder}/final.gds")
    if judged is None:
        match = "the report names no GDS"
    elif judged == sha256(gds):
        match = "on this GDS"
    elif report.get("inputs", {}).get(f"{folder}/final.def") == sha256(os.path.join(folder, "final.def")):
        match = "on the same routed DEF, but on another merge of its GDS"
    else:
        match = "on another GDS than this one"
    if verdict == "PASS" and judged == sha256(gds):
        lines.append(f"signoff {label}: PASS {match} ({report_path})")
    else:
        lines.append(f"signoff {label}: not passed on these files, verdict {verdict} {match} ({report_path})")

# List every file with its checksum
files = []
for folder, _, names in os.walk(handoff):
    for name in names:
        path = os.path.join(folder, name)
        if os.path.relpath(path, handoff) != "manifest.txt":
            files.append(os.path.relpath(path, handoff))
for path in sorted(files):
    lines.append(f"{sha256(os.path.join(handoff, path))}  {path}")

with open(os.path.join(handoff, "manifest.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines[: len(levels) + 1]:
    print(f"handoff: {line}", flush=True)
print(f"handoff: manifest lists {len(files)} files", flush=True)
