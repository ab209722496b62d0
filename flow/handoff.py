#!/usr/bin/env python3
# Hand-off views

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ["jte_lane", "jte_top"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
# Levels whose LEF and Liberty the flow writes, for the top to read
BLOCK_VIEWS = ["jte_lane"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Find the SDC files of each mode in signoff/LEVEL.toml, and the project files they source
def mode_constraints(level):
    with open(f"signoff/{level}.toml", "rb") as source:
        configuration = tomllib.load(source)
    files = []
    for mode in configuration.get("mode", []):
        for sdc in mode["sdc"]:
            if sdc not in files:
                files.append(sdc)
    for sdc in list(files):
        if not os.path.isfile(sdc):
            continue
        with open(sdc) as source:
            for line in source:
                match = re.match(r"\s*source\s+(constraints/\S+)", line)
                if match and match.group(1) not in files:
                    files.append(match.group(1))
    return files


# List each view as (kind, source, name in the hand-off folder)
def views_of(level, build):
    layout = os.path.join(build, level)
    views = [("gds", os.path.join(layout, "final.gds"), f"{level}.gds")]
    if level in BLOCK_VIEWS:
        views.append(("lef", os.path.join(layout, f"{level}.lef"), f"{level}.lef"))
        for corner in CORNERS:
            views.append((f"lib {corner}", os.path.join(layout, f"{level}_{corner}.lib"), f"{level}_{corner}.lib"))
    views.append(("netlist", os.path.join(layout, "final.v"), f"{level}.v"))
    for corner in CORNERS:
        # The flow writes the typical extraction unscaled as final.spef.
        spef = "final.spef" if corner.startswith("typ") else f"final_{corner}.spef"
        views.append((f"spef {corner}", os.path.join(layout, spef), f"{level}_{corner}.spef"))
    for sdc in mode_constraints(level):
        views.append(("sdc", sdc, os.path.join("constraints", os.path.basename(sdc))))
    return views


# Write the netlist from the final database when the build holds none
def write_netlist(level, build, staging):
    odb = os.path.join(build, level, "final.odb")
    netlist = os.path.join(staging, f"{level}.v")
    if not os.path.isfile(odb) or os.path.getsize(odb) == 0:
        return None
    print(f"handoff: {level} netlist from {odb}")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    log = os.path.join(staging, f"{level}_netlist.log")
    environment = dict(os.environ, ODB=odb, NETLIST_OUT=netlist)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", "flow/handoff_netlist.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"handoff: {level} netlist failed, see {log}")
        return None
    return netlist


# Read the verdict and input hashes of the level's sign-off run, if there is one
def signoff_record(level, build):
    report = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(report):
        return None, {}
    with open(report) as source:
        record = json.load(source)
    return record.get("verdict"), record.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="build", default="build")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args()
    build = arguments.build.rstrip("/")
    out = arguments.out.rstrip("/")
    manifest = os.path.join(out, "manifest.tsv")
    staging = os.path.join(out, "netlists")

    # Remove the old manifest, so that a failed run leaves none behind
    os.makedirs(out, exist_ok=True)
    if os.path.exists(manifest):
        os.remove(manifest)

    # Find every view before copying any
    plan = {}
    missing = []
    for level in LEVELS:
        plan[level] = []
        for kind, source, name in views_of(level, build):
            if kind == "netlist" and not os.path.isfile(source):
                print(f"handoff: {level} has no {source}, writing it from the final database")
                written = write_netlist(level, build, staging)
                if written is not None:
                    source = written
            if not os.path.isfile(source):
                missing.append(f"{level} {kind} missing: {source}")
            elif os.path.getsize(source) == 0:
                missing.append(f"{level} {kind} empty: {source}")
            else:
                plan[level].append((kind, source, name))
    if missing:
        for line in missing:
            print(f"handoff: {line}")
        print(f"handoff: FAIL, {len(missing)} views missing or empty in {build}, nothing collected")
        return 1

    # Read the sign-off inputs, keyed as sign-off names them (build/LEVEL/...)
    signed = {}
    for level in LEVELS:
        verdict, inputs = signoff_record(level, build)
        for path, digest in inputs.items():
            signed.setdefault(path, []).append((level, verdict, digest))
        print(f"handoff: {level} sign-off verdict {verdict or 'not found'}")

    # Hash each level's final database, from which the netlist and SPEF come
    databases = {}
    for level in LEVELS:
        odb = os.path.join(build, level, "final.odb")
        databases[level] = (odb, sha256(odb) if os.path.isfile(odb) else None)

    # Copy the views
    rows = []
    differing = 0
    for level in LEVELS:
        folder = os.path.join(out, level)
        shutil.rmtree(folder, ignore_errors=True)
        for kind, source, name in plan[level]:
            target = os.path.join(folder, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            size = os.path.getsize(target)
            digest = sha256(target)

            # Compare the file, or the database it comes from, with what sign-off read
            compared, compared_digest, prefix = source, digest, ""
            if kind == "netlist" or kind.startswith("spef"):
                compared, compared_digest = databases[level]
                prefix = "from final.odb "
            key = compared
            if compared.startswith(build + "/"):
                key = "build/" + compared[len(build) + 1:]
            readers = signed.get(key, [])
            matching = [f"{reader} ({verdict})" for reader, verdict, read_digest in readers
                        if read_digest == compared_digest]
            if not readers and kind == "sdc":
                status = "sourced by the mode files, not among sign-off's inputs"
            elif not readers:
                status = "not among sign-off's inputs"
            elif len(matching) < len(readers):
                status = prefix + "differs from what sign-off read"
                differing += 1
            else:
                status = prefix + "as sign-off of " + " and ".join(matching) + " read it"
            rows.append((os.path.join(level, name), size, digest, status))
            print(f"handoff: {level:<8} {kind:<20} {name:<38} {size:>9} bytes, {status}")

    # Keep the written netlists' logs only
    if os.path.isdir(staging):
        for entry in os.listdir(staging):
            if entry.endswith(".v"):
                os.remove(os.path.join(staging, entry))

    # Write the manifest
    with open(manifest, "w") as output:
        output.write(f"# Hand-off views from {build}, written by flow/handoff.py\n")
        output.write("file\tbytes\tsha256\tsign-off\n")
        for row in rows:
            output.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff: manifest {manifest}, {len(rows)} files")
    if differing:
        print(f"handoff: note: {differing} files differ from what sign-off read")
    print("handoff: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
