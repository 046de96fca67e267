#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

SPEF_CORNERS = ["SS", "TT", "FF"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def named(entries, what):
    """NAME=PATH pairs of the command line, in their order."""
    pairs = []
    for entry in entries:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise SystemExit(f"handoff: FAIL, {what} '{entry}' is not NAME=PATH")
        pairs.append((name, Path(path)))
    return pairs


def add_resolved(level, out, entries, head, dirty):
    """Record hand-off SDC files written into the folder after the views were gathered."""
    manifest = out / "MANIFEST.tsv"
    if not manifest.is_file():
        print(f"handoff: FAIL, {level}: {manifest} is missing, so the views were never gathered")
        return 1
    files = named(entries, "--resolved-sdc")
    missing = [str(out / name) for name, _ in files if not (out / name).is_file()]
    if missing:
        for path in missing:
            print(f"handoff: FAIL, {level}: {path} is missing")
        return 1

    # Replace the rows of an earlier generation, keep every other line
    names = {name for name, _ in files}
    lines = manifest.read_text().splitlines()
    kept = [line for line in lines if line.split("\t", 1)[0] not in names]
    for name, source in files:
        path = out / name
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        kind = "SDC, " + name[len(level) + 1:-len(".sdc")].replace("_", " mode, ", 1) + " corner, port delays resolved"
        kept.append("\t".join([name, sha256(path), str(path.stat().st_size), kind,
                                f"scripts/handoff_sdc.tcl from {source}",
                                written.strftime("%Y-%m-%dT%H:%M:%SZ"), head, head, dirty]))
        print(f"handoff: {level}: {name} recorded")
    manifest.write_text("\n".join(kept) + "\n")
    print(f"handoff: {level}: {len(files)} resolved SDC files recorded in {manifest}, commit {head[:12]}, working tree {dirty}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="design name, which names the files")
    parser.add_argument("--out", required=True, help="folder of this level's views")
    parser.add_argument("--resolved-sdc", nargs="+", help="NAME=COMMITTED_SDC: record generated SDC files of the folder")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--lib", nargs="+", help="CORNER=PATH")
    parser.add_argument("--sdc", nargs="+", help="MODE=PATH")
    parser.add_argument("--def", dest="def_file", help="the DEF that sign-off reads")
    parser.add_argument("--signoff", help="sign-off's run folder of this level")
    parser.add_argument("--flow-spef", help="the flow's parasitics, used without a matching run")
    args = parser.parse_args()

    level = args.level
    out = Path(args.out)
    head = git("rev-parse", "HEAD")
    dirty = "dirty" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    if args.resolved_sdc:
        return add_resolved(level, out, args.resolved_sdc, head, dirty)
    absent = [option for option in ("gds", "netlist", "lef", "lib", "sdc", "def_file", "signoff", "flow_spef")
              if getattr(args, option) is None]
    if absent:
        parser.error("gathering the views needs " + ", ".join("--" + name.replace("_file", "").replace("_", "-")
                                                                for name in absent))

    # List what goes into the folder
    views = [(f"{level}.gds", Path(args.gds), "GDS"),
             (f"{level}.v", Path(args.netlist), "netlist"),
             (f"{level}.lef", Path(args.lef), "LEF")]
    views += [(f"{level}_{corner}.lib", path, f"Liberty, {corner} corner") for corner, path in named(args.lib, "--lib")]
    views += [(f"{level}_{mode}.sdc", path, f"SDC, {mode} mode") for mode, path in named(args.sdc, "--sdc")]

    # Take sign-off's parasitics only from a run that read this very DEF
    # A later layout or a run still in progress leaves the flow's own extraction as the source.
    run = Path(args.signoff)
    report = run / "report.json"
    def_file = Path(args.def_file)
    if not def_file.is_file():
        print(f"handoff: FAIL, {level}: {def_file} is missing")
        return 1
    spef_note = None
    recorded = None
    if report.is_file():
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
            recorded = next((digest for path, digest in inputs.items() if path.endswith(".def")), None)
        except (ValueError, AttributeError):
            recorded = None
    spefs = [run / "parasitics" / f"{corner}.spef" for corner in SPEF_CORNERS]
    def_digest = sha256(def_file)
    if not report.is_file():
        spef_note = "no finished sign-off run"
    elif recorded is None:
        spef_note = "sign-off's run records no DEF"
    elif recorded != def_digest:
        spef_note = "sign-off's run read another DEF"
    elif not all(path.is_file() for path in spefs):
        spef_note = "sign-off's run has no parasitics of every corner"
    if spef_note is None:
        views += [(f"{level}_{corner}.spef", path, f"SPEF, {corner} extraction of sign-off's run")
                  for corner, path in zip(SPEF_CORNERS, spefs)]
    else:
        spef_note = f"{spef_note} in {run}, so the flow's extraction is delivered"
        views.append((f"{level}.spef", Path(args.flow_spef), "SPEF, the flow's extraction"))

    missing = [str(path) for _, path, _ in views if not path.is_file()]
    if missing:
        for path in missing:
            print(f"handoff: FAIL, {level}: {path} is missing")
        return 1

    # Copy the views and record each one
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for name, source, kind in views:
        shutil.copyfile(source, out / name)
        # Name the commit of a tracked file, and for a built one the last commit
        # before it was written, which a build from a clean tree came from
        written = source.stat().st_mtime
        built = datetime.datetime.fromtimestamp(written, datetime.timezone.utc)
        tracked = subprocess.run(["git", "ls-files", "--error-unmatch", str(source)], capture_output=True).returncode == 0
        if tracked:
            changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(source)]).returncode != 0
            before = head + (" (modified)" if changed else "")
        else:
            before = git("log", "-1", "--format=%H", f"--before=@{int(written)}") or "-"
        rows.append([name, sha256(out / name), str((out / name).stat().st_size), kind, str(source),
                     built.strftime("%Y-%m-%dT%H:%M:%SZ"), before, head, dirty])
        print(f"handoff: {level}: {name} from {source}")
    if spef_note:
        print(f"handoff: {level}: {spef_note}")

    with open(out / "MANIFEST.tsv", "w") as stream:
        stream.write(f"# {level} hand-off views, written by {Path(sys.argv[0]).name}\n")
        stream.write(f"# commit {head}, working tree {dirty}\n")
        if spef_note:
            stream.write(f"# {spef_note}\n")
        stream.write("\t".join(["file", "sha256", "bytes", "view", "source", "source_time", "commit_before_source",
                                 "commit", "tree"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff: {level}: {len(rows)} files in {out}, commit {head[:12]}, working tree {dirty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
