#!/usr/bin/env python3
# Equivalence of a mutated module

import argparse
import json
import re
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# One entry per mutant: the module that holds it and every reader of the changed register,
# the RTL it needs, and the instances cut out as free outputs with compared inputs
PROOFS = {
    "tie_process_trim": {
        "module": "jte_tie",
        "clocks": 1,
        "clock": "clk",
        "depth": 10,
        "files": ["rtl/lane/jte_tie.sv"],
        "cut": [],
    },
    "tie_process_error": {
        "module": "jte_tie",
        "clocks": 1,
        "clock": "clk",
        "depth": 10,
        "files": ["rtl/lane/jte_tie.sv"],
        "cut": [],
    },
    "rx_rptr_gray": {
        "module": "jte_lane_rx",
        "clocks": 2,
        "depth": 8,
        "files": ["rtl/common/jte_reset_sync.sv", "rtl/common/jte_sync.sv", "tests/equivalence/sram_2p_box.sv",
                  "rtl/lane/jte_rx_gray_binary.sv", "rtl/lane/jte_rx_framer.sv", "rtl/lane/jte_rx_descrambler.sv",
                  "rtl/lane/jte_rx_prbs.sv", "rtl/lane/jte_rx_regs.sv", "rtl/lane/jte_lane_rx.sv"],
        "cut": ["jte_rx_framer", "jte_rx_descrambler", "jte_rx_prbs", "jte_rx_regs"],
    },
    "rx_sync_rptr": {
        "module": "jte_lane_rx",
        "clocks": 2,
        "depth": 8,
        "files": ["rtl/common/jte_reset_sync.sv", "rtl/common/jte_sync.sv", "tests/equivalence/sram_2p_box.sv",
                  "rtl/lane/jte_rx_gray_binary.sv", "rtl/lane/jte_rx_framer.sv", "rtl/lane/jte_rx_descrambler.sv",
                  "rtl/lane/jte_rx_prbs.sv", "rtl/lane/jte_rx_regs.sv", "rtl/lane/jte_lane_rx.sv"],
        "cut": ["jte_rx_framer", "jte_rx_descrambler", "jte_rx_prbs", "jte_rx_regs"],
    },
    "rx_dsk_framed": {
        "module": "jte_lane_rx",
        "clocks": 2,
        "depth": 8,
        "files": ["rtl/common/jte_reset_sync.sv", "rtl/common/jte_sync.sv", "tests/equivalence/sram_2p_box.sv",
                  "rtl/lane/jte_rx_gray_binary.sv", "rtl/lane/jte_rx_framer.sv", "rtl/lane/jte_rx_descrambler.sv",
                  "rtl/lane/jte_rx_prbs.sv", "rtl/lane/jte_rx_regs.sv", "rtl/lane/jte_lane_rx.sv"],
        "cut": ["jte_rx_framer", "jte_rx_prbs", "jte_rx_regs"],
    },
    "regs_rb_wdata": {
        "module": "jte_lane_regs",
        "clocks": 1,
        "clock": "core_clk",
        "depth": 4,
        "files": ["rtl/lane/jte_lane_regs.sv"],
        "cut": [],
    },
    "rx_regs_rb_wdata": {
        "module": "jte_rx_regs",
        "clocks": 1,
        "clock": "clk",
        "depth": 4,
        "files": ["rtl/lane/jte_rx_regs.sv"],
        "cut": [],
        "split": ["rb_wdata"],
    },
    "measure_rb_wdata": {
        "module": "jte_lane_measure",
        "clocks": 1,
        "clock": "core_clk",
        "depth": 4,
        "files": ["tests/scan/sg13g2_slgcp_1.v", "rtl/common/jte_clock_gate.sv", "rtl/lane/jte_band_mac.sv",
                  "rtl/lane/jte_band_state.sv", "rtl/lane/jte_band_engine.sv", "rtl/lane/jte_tie.sv",
                  "rtl/lane/jte_lane_measure.sv"],
        "cut": ["jte_band_engine*"],
        "keep": True,
        "parameters": {"BANDS": 1},
        "split": ["rb_wdata"],
    },
    "stim_rb_wdata": {
        "module": "jte_lane_stim",
        "clocks": 2,
        "depth": 4,
        "files": ["tests/equivalence/sram_1p_256x16_box.sv", "tests/equivalence/sram_1p_256x32_box.sv",
                  "tests/scan/sg13g2_slgcp_1.v", "rtl/common/jte_clock_gate.sv", "rtl/lane/jte_stim_nco.sv",
                  "rtl/lane/jte_stim_scale.sv", "rtl/lane/jte_stim_mash.sv", "rtl/lane/jte_lane_stim.sv"],
        "cut": ["jte_clock_gate*", "jte_stim_nco*", "jte_stim_scale*", "jte_stim_mash*"],
        "keep": True,
        "split": ["rb_wdata"],
    },
}


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


# Read one copy of the RTL, cut the listed instances and keep the module's own logic
def elaborate(work, copy, proof, name):
    sources = " ".join(str((ROOT if f.startswith("tests/") else copy) / f) for f in proof["files"])
    # read_slang flattens the design unless asked to keep its instances, and a cut needs them.
    options = "--best-effort-hierarchy " if proof.get("keep") else ""
    options += "".join(f"-G {name}={value} " for name, value in proof.get("parameters", {}).items())
    script = [f"read_slang {options}{sources} --top {proof['module']}", "hierarchy -top " + proof["module"]]
    for module in proof["cut"]:
        script.append(f"setattr -mod -set keep_hierarchy 1 {module}")
    script += ["chformal -remove", "proc", "flatten", "opt_clean"]
    if proof["cut"]:
        script.append(f"expose -evert -sep __ {proof['module']}")
    script += ["opt_clean", f"expose -dff -sep __ {proof['module']}"]
    script += [f"hierarchy -top {proof['module']}", f"rename {proof['module']} {name}",
               f"write_rtlil {name}.il", f"write_json {name}.json"]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", f"{name}.ys"], work / f"{name}.log", work) != 0:
        sys.exit(f"prove: yosys failed on the {name} copy, see {work / (name + '.log')}")
    module = json.loads((work / f"{name}.json").read_text())["modules"][name]
    return {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}


def plain(port):
    return re.sub(r"\W", "_", port)


def escape(port):
    return port if port.replace("_", "a").isalnum() else "\\" + port + " "


# Join both copies on shared free inputs and compare each output in every step
# A split input is free in each copy, and the proof's own file says when the two are equal.
def write_miter(work, ports, properties, excluded, clock, split):
    lines = [f"module miter (input {clock});" if clock else "module miter;"]
    for port, (direction, width) in ports.items():
        if port == clock:
            lines.append(f"    wire in_{plain(port)} = {port};")
        elif direction == "input" and port in split:
            lines.append(f"    (* anyseq *) wire [{width - 1}:0] in_gold_{plain(port)};")
            lines.append(f"    (* anyseq *) wire [{width - 1}:0] in_gate_{plain(port)};")
        elif direction == "input":
            lines.append(f"    (* anyseq *) wire [{width - 1}:0] in_{plain(port)};")
        else:
            lines.append(f"    wire [{width - 1}:0] gold_{plain(port)};")
            lines.append(f"    wire [{width - 1}:0] gate_{plain(port)};")
    for name in ("gold", "gate"):
        connections = []
        for port, (direction, width) in ports.items():
            if direction == "input" and port in split:
                signal = f"in_{name}_{plain(port)}"
            elif direction == "input":
                signal = f"in_{plain(port)}"
            else:
                signal = f"{name}_{plain(port)}"
            connections.append(f"        .{escape(port)}({signal})")
        lines.append(f"    {name} u_{name} (\n" + ",\n".join(connections) + "\n    );")
    lines.append(properties)
    lines.append("    always @* begin")
    for port, (direction, width) in ports.items():
        if direction == "output" and port not in excluded:
            lines.append(f"        assert (gold_{plain(port)} == gate_{plain(port)});")
    lines.append("    end")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--patch", help="mutation to prove, default NAME.patch")
    parser.add_argument("--out", default="build/equivalence")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for sby, then TIMEOUT")
    arguments = parser.parse_args()

    proof = PROOFS[arguments.proof]
    patch = pathlib.Path(arguments.patch or HERE / f"{arguments.proof}.patch").resolve()
    if arguments.patch and not patch.exists():
        sys.exit(f"prove: {arguments.patch} not found")
    tag = arguments.proof if arguments.patch is None else f"{arguments.proof}-{patch.stem}"
    work = (ROOT / arguments.out / tag).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    change = patch.name if patch.exists() else "no change, " + " and ".join(proof.get("split", [])) + " given to each copy"
    print(f"prove {tag}: {proof['module']} against its copy with {change}", flush=True)

    # apply the mutation to a copy of the RTL
    # A non-interference proof has no patch of its own, so its copy is the RTL as it is.
    mutated = work / "mutated"
    shutil.copytree(ROOT / "rtl", mutated / "rtl")
    if patch.exists() and run(["patch", "-p1", "-i", str(patch)], work / "patch.log", mutated) != 0:
        sys.exit(f"prove: {patch.name} does not apply, see {work / 'patch.log'}")

    # both copies of a non-interference proof carry a given patch
    gold = elaborate(work, mutated if proof.get("split") else ROOT, proof, "gold")
    gate = elaborate(work, mutated, proof, "gate")
    if gold != gate:
        sys.exit("prove: the copies have different ports")

    # assumptions and any qualified comparisons of this proof
    properties = (HERE / f"{arguments.proof}.sv").read_text()
    excluded = [line.split(":")[1].strip() for line in properties.splitlines() if line.strip().startswith("// compared below:")]
    write_miter(work, gold, properties, excluded, proof.get("clock"), proof.get("split", []))

    # every register is compared as an output, so that induction sees the whole state
    clocks = "multiclock on" if proof["clocks"] > 1 else ""
    reset_model = "" if proof["clocks"] > 1 else "async2sync"
    (work / "miter.sby").write_text(f"""[options]
mode prove
depth {proof['depth']}
timeout {arguments.timeout}
{clocks}

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -sv miter.sv
prep -top miter
{reset_model}
setundef -zero -init

[files]
{work / 'gold.il'}
{work / 'gate.il'}
{work / 'miter.sv'}
""")
    print(f"prove {tag}: sby k-induction to depth {proof['depth']}, log in {work / 'miter'}", flush=True)
    subprocess.run(["sby", "-f", "miter.sby"], cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    status = (work / "miter" / "status").read_text().split()[0] if (work / "miter" / "status").exists() else "ERROR"

    # echo sby's own summary
    logfile = work / "miter" / "logfile.txt"
    if logfile.exists():
        for line in logfile.read_text().splitlines():
            if " summary: " in line or " DONE " in line:
                print(f"prove {tag}: {line.split('] ', 1)[-1]}", flush=True)
    print(f"prove {tag}: {status}", flush=True)
    if status != arguments.expect.upper():
        sys.exit(f"prove {tag}: expected {arguments.expect.upper()}")


if __name__ == "__main__":
    main()
