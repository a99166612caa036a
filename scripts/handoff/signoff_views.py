#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

from common import sha256

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def fail(message):
    sys.exit(f"signoff_views: FAIL, {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def model_constraints(text, source):
    statements = [line for line in text.replace("\\\n", " ").splitlines() if not line.startswith("set_driving_cell")]

    # A clock on several pins is split into one clock a pin with the same
    # waveform. write_timing_model gives every path of a clock an arc from
    # each of its pins, so scan_clk would put each arc on both clock pins.
    # The port delays of a split clock are dropped; they do not enter the model.
    split = {}
    for statement in statements:
        if statement.startswith("create_clock"):
            name = re.search(r"-name (\S+)", statement)
            ports = re.findall(r"get_ports \{([^}]+)\}", statement)
            if not name:
                fail(f"{source}: cannot read '{statement}'")
            if len(ports) > 1:
                split[name.group(1)] = ports
    kept = []
    for statement in statements:
        named = [clock for clock in split if re.search(rf"(?<![\w\[]){re.escape(clock)}(?![\w\]])", statement)]
        if not named:
            kept.append(statement)
            continue
        clock = named[0]
        if len(named) > 1 or len(re.findall(rf"(?<![\w\[]){re.escape(clock)}(?![\w\]])", statement)) > 1:
            fail(f"{source}: cannot split the clock in '{statement[:120]}'")
        if statement.startswith(("set_input_delay", "set_output_delay")):
            continue
        for port in split[clock]:
            if statement.startswith("create_clock"):
                kept.append(re.sub(r"\[list .*\]$|\[get_ports \{[^}]+\}\]$", f"[get_ports {{{port}}}]",
                                   statement.replace(f"-name {clock} ", f"-name {clock}_{port} ")))
            else:
                kept.append(re.sub(rf"(?<![\w\[]){re.escape(clock)}(?![\w\]])", f"{clock}_{port}", statement))
    return "\n".join(kept) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a whole signoff run")
    parser.add_argument("--odb", required=True, help="the final database that the views are made from")
    parser.add_argument("--sram-libs", required=True, help="folder of the register-file Liberty views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SAME DATABASE
    # The run must have judged exactly this database and these macro views.
    report = json.loads(read(os.path.join(args.signoff, "report.json")))
    inputs = report.get("inputs", {})
    odb_hash = sha256(args.odb)
    judged = [path for path, digest in inputs.items() if digest == odb_hash]
    if not judged:
        fail(f"the signoff run in {args.signoff} did not judge {args.odb} (sha256 {odb_hash[:12]})")
    # The folder also holds the flow's run-time copies of the sequential cell
    # views (scripts/make_icg_libs.py), which sign-off makes for itself; only
    # the register files' views are the macros' own.
    macro_libs = [name for name in sorted(os.listdir(args.sram_libs))
                  if name.startswith("fakeregfile") and name.endswith(".lib")]
    if not macro_libs:
        fail(f"no register-file Liberty view in {args.sram_libs}")
    for name in macro_libs:
        recorded = [digest for path, digest in inputs.items() if os.path.basename(path) == name]
        if not recorded:
            fail(f"the signoff run did not read a {name}")
        if sha256(os.path.join(args.sram_libs, name)) not in recorded:
            fail(f"{name} in {args.sram_libs} is not the view that the signoff run read")

    # PARASITICS
    # Sign-off extracts once with the kit's single rule set and names the file
    # for each corner, so the three are the same extraction.
    os.makedirs(os.path.join(args.out, "spef"), exist_ok=True)
    spef_hashes = set()
    for corner in CORNERS:
        source = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copyfile(source, os.path.join(args.out, "spef", f"smw_top_{corner}.spef"))
        spef_hashes.add(sha256(source))

    # CONSTRAINTS
    # The effective SDC of each mode and corner as the timer held it. The
    # model's copy drops set_driving_cell, which write_timing_model would
    # count into every arc.
    os.makedirs(os.path.join(args.out, "sdc"), exist_ok=True)
    os.makedirs(os.path.join(args.out, "model"), exist_ok=True)
    differences = {}
    for mode in MODES:
        texts = {}
        for corner in CORNERS:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            text = read(os.path.join(folder, "effective.sdc"))
            if "create_clock" not in text:
                fail(f"{folder}/effective.sdc has no clock")
            texts[corner] = text
            with open(os.path.join(args.out, "sdc", f"smw_top_{mode}_{corner}.sdc"), "w") as out:
                out.write(text)
            with open(os.path.join(args.out, "model", f"{mode}_{corner}.sdc"), "w") as out:
                out.write(model_constraints(text, f"{folder}/effective.sdc"))

            script = read(os.path.join(folder, "sta.tcl"))
            found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
            if not found:
                fail(f"cannot read the Liberty list in {folder}/sta.tcl")
            libs = re.findall(r'"([^"]+)"', found.group(1))
            libs = [os.path.join(os.path.abspath(args.sram_libs), os.path.basename(lib))
                    if os.path.basename(lib).startswith("fakeregfile_") else lib for lib in libs]
            for lib in libs:
                if not os.path.isfile(lib):
                    fail(f"{lib}, read by sign-off at {mode} {corner}, is missing")
            with open(os.path.join(args.out, "model", f"{mode}_{corner}.libs"), "w") as out:
                out.write("\n".join(libs) + "\n")

        # What changes between the corners: the port delays' reference pin
        # (the register nearest the mean clock arrival), and anything else.
        changed = set()
        for corner in CORNERS[1:]:
            for first, other in zip(texts[CORNERS[0]].splitlines(), texts[corner].splitlines()):
                if first == other:
                    continue
                if REFERENCE.sub("", first) == REFERENCE.sub("", other):
                    changed.add("reference pins")
                else:
                    changed.add(first.split()[0])
            if len(texts[corner].splitlines()) != len(texts[CORNERS[0]].splitlines()):
                changed.add("line count")
        differences[mode] = sorted(changed)

    with open(os.path.join(args.out, "model", "facts.json"), "w") as out:
        json.dump({"signoff": os.path.abspath(args.signoff), "verdict": report.get("verdict"),
                   "odb": os.path.abspath(args.odb), "odb_sha256": odb_hash, "judged_as": judged,
                   "spef_files_identical": len(spef_hashes) == 1, "sdc_corner_changes": differences}, out, indent=1)
    print(f"signoff_views: run {args.signoff} judged this database as {judged[0]}, verdict {report.get('verdict')}")
    for mode, changed in differences.items():
        print(f"signoff_views: {mode} SDC, what differs between the corners: {', '.join(changed) or 'nothing'}")


if __name__ == "__main__":
    main()
