#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import json
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
from stage import flow_make, stage_settings, tool_versions  # noqa: E402

ECO = "eco1"

# ECO 1 runs in the flow variant eco1 on the final database of release 1.0,
# which lies in the variant eco. Inputs are named from the project's root,
# results from the work folder's results/asap7/ddrs.
STAGES = {
    # the patched RTL, for the equivalence check of the edited netlist
    "synth": {
        "steps": ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
        "inputs": ["$eco/rtl/*.sv"],
        "results": [],
        "outputs": ["1_2_yosys.v", "1_synth.sdc"],
        "settings": {"VERILOG_FILES": "$verilog"},
    },
    "edit": {
        "steps": ["run"],
        "inputs": ["eco/edit.tcl", "flow/fastroute.tcl"],
        "results": ["eco/6_final.odb", "eco/6_final.sdc"],
        "outputs": ["5_4_edit.odb", "5_4_edit.sdc"],
        "settings": {"RUN_SCRIPT": "$(PROJECT_DIR)/eco/edit.tcl", "RUN_LOG_NAME_STEM": "5_4_edit",
                     "DDRS_ECO_START": "$(WORK_HOME)/results/asap7/ddrs/eco"},
    },
    "route": {
        "steps": ["run"],
        "inputs": ["eco/route.tcl"],
        "results": ["eco1/5_4_edit.odb", "eco1/5_4_edit.sdc"],
        "outputs": ["5_route.odb", "5_route.sdc"],
        "settings": {"RUN_SCRIPT": "$(PROJECT_DIR)/eco/route.tcl", "RUN_LOG_NAME_STEM": "5_5_route"},
    },
    # the release's final steps: fill, report with extraction, GDS
    "final": {
        "steps": ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"],
        "inputs": ["flow/final_prepare.tcl", "flow/slack_report.tcl"],
        "results": ["eco1/5_route.odb", "eco1/5_route.sdc"],
        "outputs": ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"],
    },
}


def expand(pattern, eco):
    return sorted(PROJECT.glob(pattern.replace("$eco", eco)))


def input_hash(stage, work, overrides, eco):
    digest = hashlib.sha256()
    settings = stage_settings({"synth": "synth", "final": "final"}.get(stage, "route"), work, overrides)
    digest.update(json.dumps([ECO, stage, STAGES[stage], sorted(settings.items()), tool_versions()]).encode())
    files = [PROJECT / "flow" / "config.mk", PROJECT / "constraints" / "ddrs_flow.sdc"]
    for pattern in STAGES[stage]["inputs"]:
        found = expand(pattern, eco)
        if not found:
            sys.exit(f"eco stage {stage}: no input {pattern}")
        files += found
    results = PROJECT / work / "results" / "asap7" / "ddrs"
    files += [results / name for name in STAGES[stage]["results"]]
    for path in files:
        if not path.is_file():
            sys.exit(f"eco stage {stage}: input {path} is missing")
        digest.update(str(path.relative_to(PROJECT) if path.is_relative_to(PROJECT) else path).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=list(STAGES))
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--eco", default="build/eco", help="the patched copy that eco/prepare.py wrote")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()

    work = arguments.work
    overrides = dict(item.split("=", 1) for item in arguments.set)
    overrides["NUM_CORES"] = str(arguments.threads)
    overrides["FLOW_VARIANT"] = ECO
    design = json.loads((PROJECT / arguments.eco / "design.json").read_text())
    verilog = " ".join(str(PROJECT / name) for name in design["files"])
    for key, value in STAGES[arguments.stage].get("settings", {}).items():
        overrides[key] = value.replace("$verilog", verilog)
    results = PROJECT / work / "results" / "asap7" / "ddrs" / ECO
    stamp = PROJECT / work / "stamps" / f"{ECO}-{arguments.stage}.sha256"

    (PROJECT / work).mkdir(parents=True, exist_ok=True)
    lock = open(PROJECT / work / "stage.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    digest = input_hash(arguments.stage, work, overrides, arguments.eco)
    outputs = [results / name for name in STAGES[arguments.stage]["outputs"]]
    if stamp.is_file() and stamp.read_text().strip() == digest and all(p.is_file() for p in outputs):
        print(f"eco stage {arguments.stage}: inputs unchanged, kept {outputs[0].relative_to(PROJECT)}")
        return 0

    stamp.unlink(missing_ok=True)
    if flow_make(work, overrides, STAGES[arguments.stage]["steps"]) != 0:
        print(f"eco stage {arguments.stage}: FAILED")
        return 1
    missing = [str(p) for p in outputs if not p.is_file()]
    if missing:
        print(f"eco stage {arguments.stage}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(digest + "\n")
    print(f"eco stage {arguments.stage}: done, {outputs[0].relative_to(PROJECT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
