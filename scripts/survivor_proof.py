#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SBY_SECONDS = 900


def fail(name, message):
    print(f"FAIL {message}")
    print(f"survivor-proof {name}: FAIL")
    sys.exit(1)


def read_proof(path):
    keys = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\w+) = (.*)$", line)
        if not match:
            fail(Path(path).stem, f"{path}:{number}: line not understood: {line}")
        keys[match.group(1)] = match.group(2)
    for key in ("unit", "module", "replace", "by", "miter", "top", "engine", "multiclock"):
        if key not in keys:
            fail(Path(path).stem, f"{path}: no {key}")
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof")
    parser.add_argument("--by", help="another mutant text in place of the proof's own")
    parser.add_argument("--name")
    parser.add_argument("--out", default="build/survivor_proof")
    args = parser.parse_args()
    proof = read_proof(ROOT / args.proof)
    name = args.name or Path(args.proof).stem
    work = ROOT / args.out / name
    work.mkdir(parents=True, exist_ok=True)

    # MUTANT COPY
    # The text must stand exactly once in the unit, so that an edit of the RTL stops the proof
    # rather than leaving it to compare the RTL with itself.
    text = (ROOT / proof["unit"]).read_text()
    count = text.count(proof["replace"])
    if count != 1:
        fail(name, f"'{proof['replace']}' stands {count} times in {proof['unit']}, not once")
    text = text.replace(proof["replace"], args.by if args.by is not None else proof["by"])
    text, renamed = re.subn(rf"^module {proof['module']}\b", f"module {proof['module']}_mutant", text, flags=re.M)
    if renamed != 1:
        fail(name, f"no module {proof['module']} in {proof['unit']}")
    mutant = work / f"{proof['module']}_mutant.sv"
    mutant.write_text(text)

    # PROOF
    sources = [str(ROOT / path) for path in proof.get("also", "").split()]
    sources += [str(ROOT / proof["unit"]), str(mutant), str(ROOT / proof["miter"])]
    depth = f"depth {proof['depth']}\n" if "depth" in proof else ""
    (work / "proof.sby").write_text(
        f"[options]\nmode prove\nmulticlock {proof['multiclock']}\n{depth}\n"
        f"[engines]\n{proof['engine']}\n\n"
        f"[script]\nread_slang {' '.join(sources)} --top {proof['top']}\nprep -top {proof['top']}\n")
    log = work / "proof.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SBY_SECONDS)
        except FileNotFoundError as error:
            fail(name, f"cannot run sby: {error}")
        except subprocess.TimeoutExpired:
            fail(name, f"sby still running after {SBY_SECONDS} s, see {log}")
    lines = log.read_text().splitlines()
    done = [line for line in lines if " DONE (" in line]
    if result.returncode == 0 and done and "DONE (PASS" in done[-1]:
        how = [line.split("summary: ")[-1] for line in lines if "summary: successful proof" in line or "returned PASS" in line]
        print(f"survivor-proof {name}: PASS, {how[-1] if how else 'proved'}")
        return
    failed = [line.split("summary: ")[-1].strip() for line in lines if "failed assertion" in line and "summary:" in line]
    if failed:
        fail(name, failed[0])
    fail(name, f"{done[-1].split('] ')[-1] if done else 'no verdict from sby'}, see {log}")


if __name__ == "__main__":
    main()
