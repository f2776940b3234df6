#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/rc_reset_xcheck_tb.sv"
MODELS = {
    "fakeram_256x64": "tb/models/fakeram_256x64.v",
    "fakeram_256x128": "tb/models/fakeram_256x128.v",
    "fakeram7_2048x39": "tb/models/fakeram7_2048x39.v",
}

# CONTROL OUTPUTS
# Each must be 0 or 1 in every reported cycle. A qualified field is judged only in
# cycles where its valid is 1, as the interface specification defines it.
CONTROL = [
    "lu0_req_ready", "lu1_req_ready", "cfg_in_ready", "cfg_out_valid", "scan_out", "pbw_out_side",
    "lu0_rsp0_valid", "lu0_rsp1_valid", "lu1_rsp0_valid", "lu1_rsp1_valid",
]
QUALIFIED = {"cfg_out_last": "cfg_out_valid", "cfg_out_data": "cfg_out_valid"}
for lane in ("lu0_rsp0", "lu0_rsp1", "lu1_rsp0", "lu1_rsp1"):
    for field in ("status", "tag", "nexthop"):
        QUALIFIED[f"{lane}_{field}"] = f"{lane}_valid"

# Phases that a complete run reports, in order
PHASES = ["reset", "open", "walks", "hits", "scan", "after"]
SIM_SECONDS = 300


def fail(message):
    print(f"FAIL {message}")
    print("xcheck: FAIL")
    sys.exit(1)


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:16]


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            fail(f"cannot run {command[0]}: {error}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still running after {timeout} s, see {log}")
    return result.returncode


# ELABORATION
# Icarus cannot read every construct of the RTL, so Yosys elaborates it with the synthesis
# front end and writes it back as plain Verilog with the macros left as instances.
def elaborate(out):
    design = json.loads((ROOT / "designs/rc_top.json").read_text())
    files = design["files"]
    netlist = out / "rc_top_rtl.v"
    stamp = out / "rc_top_rtl.stamp"
    key = digest([ROOT / name for name in files] + [Path(__file__)])
    if netlist.exists() and stamp.exists() and stamp.read_text() == key:
        return netlist
    models = " ".join(MODELS.values())
    script = (f"read_verilog -lib {models}; "
              f"read_slang --top rc_top --ignore-assertions --compat vcs {' '.join(files)}; "
              f"hierarchy -check -top rc_top; proc; opt_clean; write_verilog -noattr {netlist}")
    log = out / "yosys.log"
    if run(["yosys", "-q", "-p", script], log) != 0 or not netlist.exists():
        fail(f"Yosys could not elaborate the RTL, see {log}")
    stamp.write_text(key)
    return netlist


# The kit's model as delivered, less its specify block, which Icarus cannot parse
def kit_model(out, name):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog" / f"{name}.v"
    if not source.exists():
        fail(f"no kit model {source}")
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source.read_text(), flags=re.S)
    target = out / "kit" / f"{name}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def compile_bench(out, netlist, models):
    sources = [ROOT / BENCH, netlist] + [Path(path) if Path(path).is_absolute() else ROOT / path
                                         for path in models.values()]
    for source in sources:
        if not source.exists():
            fail(f"missing source {source}")
    image = out / f"sim_{digest(sources)}.vvp"
    if image.exists():
        return image
    log = out / "iverilog.log"
    code = run(["iverilog", "-g2012", "-o", str(image), "-s", "rc_reset_xcheck_tb"] + [str(s) for s in sources], log)
    if code != 0 or not image.exists():
        fail(f"Icarus could not compile the bench, see {log}")
    return image


# JUDGEMENT
def judge(log):
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    first = {}
    count = {}
    cycles = 0
    values = 0
    phases = []
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("XCHECK ABORT"):
            problems.append(f"bench stopped: {line[len('XCHECK ABORT '):]}")
        if line.startswith("XCHECK END"):
            ended = True
            continue
        match = re.match(r"XCHECK (\d+) (\S+) (.*)$", line)
        if not match:
            continue
        cycle, phase, rest = int(match.group(1)), match.group(2), match.group(3)
        fields = dict(item.split("=", 1) for item in rest.split() if "=" in item)
        missing = [name for name in CONTROL + list(QUALIFIED) if name not in fields]
        if missing:
            fail(f"line {number} of {log} has no {', '.join(missing)}")
        cycles += 1
        if not phases or phases[-1] != phase:
            phases.append(phase)
        judged = CONTROL + [name for name, valid in QUALIFIED.items() if fields[valid] == "1"]
        for name in judged:
            values += 1
            if re.search(r"[xXzZ]", fields[name]):
                count[name] = count.get(name, 0) + 1
                first.setdefault(name, (cycle, phase, fields[name]))
    for name, (cycle, phase, value) in sorted(first.items(), key=lambda item: item[1][0]):
        problems.append(f"{name} is {value} at cycle {cycle} ({phase}), unknown in {count[name]} cycles")
    if not ended:
        problems.append(f"the simulation did not reach its end, see {log}")
    if phases != PHASES:
        problems.append(f"the run reported phases {' '.join(phases) or 'none'}, expected {' '.join(PHASES)}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"xcheck: {cycles} cycles, {values} values judged, {sum(count.values())} unknown")
    print("xcheck: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--name", default="run")
    parser.add_argument("--kit-model", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    models = dict(MODELS)
    for name in args.kit_model:
        if name not in models:
            fail(f"{name} is not a macro of the design")
        models[name] = str(kit_model(out, name))

    netlist = elaborate(out)
    image = compile_bench(out, netlist, models)
    log = out / f"{args.name}.log"
    code = run(["vvp", "-n", str(image)] + [f"+{arg.lstrip('+')}" for arg in args.plusarg], log, SIM_SECONDS)
    if code != 0:
        fail(f"vvp exited with {code}, see {log}")
    sys.exit(judge(log))


if __name__ == "__main__":
    main()
