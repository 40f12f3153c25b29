#!/usr/bin/env python3
"""Cases of scripts/check_hold_stage.py: a sound hold stage passes, and each fault fails it."""

import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_hold_stage.py"

SOUND = {
    "summary.rpt": "hold_margin_ps 10\nbefore_hold_ps 0.253\nendpoints_below_margin 2\n"
                   "repaired 0.253 u_index_input.port_data[234]$_DFFE_PP_/D\n"
                   "repaired 5.513 u_source_input.port_data[172]$_DFFE_PP_/D\n"
                   "delay_cells 2\nrepaired_pins 2\ntouched_nets 4\ndrc 0\nantennas 0\n",
    "before.SS.txt": "stage eco\nsetup_ps 41.868\n",
    "after.SS.txt": "stage hold\nsetup_ps 41.695\n",
    "after.FF.txt": "stage hold\nhold_margin_ps 10\nhold_ps 9.994\n"
                    "hold_below 9.994 u_index_input.port_data[230]$_DFFE_PP_/D\n",
    "before.limits.rpt": "",
    "after.limits.rpt": "",
}

SLEW_ROW = "max slew\n\nPin Limit Slew Slack\n-----\n_24539_/B2 320.00 813.09 -493.09 (VIOLATED)\n"

FAULTS = {
    "new setup miss": {"after.SS.txt": "stage hold\nsetup_ps -254.673\n"
                                       "setup_miss -254.673 u_index_input.port_data[259]$_DFFE_PP_/D\n"},
    "new slew violation": {"after.limits.rpt": SLEW_ROW},
    "hold miss": {"after.FF.txt": "stage hold\nhold_margin_ps 10\nhold_ps -0.5\n"
                                  "hold_below -0.500 u_index_input.port_data[230]$_DFFE_PP_/D\n"},
    "repaired endpoint under the margin": {
        "after.FF.txt": "stage hold\nhold_margin_ps 10\nhold_ps 9.606\n"
                        "hold_below 9.606 u_index_input.port_data[234]$_DFFE_PP_/D\n"},
    "routing violations": {"summary.rpt": SOUND["summary.rpt"].replace("drc 0", "drc 3")},
    "after timing of the ECO": {"after.FF.txt": SOUND["after.FF.txt"].replace("stage hold", "stage eco")},
    "other margins": {"after.FF.txt": SOUND["after.FF.txt"].replace("hold_margin_ps 10", "hold_margin_ps 5")},
    "missing report": {"after.limits.rpt": None},
    "unparsed limit line": {"after.limits.rpt": "max slew\n_1_/A 320.00 330.00 -10.00 (VIOLATED) extra\n"},
    "unknown figure": {"after.SS.txt": "stage hold\nsetup_ps 41.695\nsetup_worst 41.695\n"},
    "no setup figure": {"after.SS.txt": "stage hold\n"},
}


def run(files):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in files.items():
            if text is not None:
                Path(folder, name).write_text(text)
        result = subprocess.run([sys.executable, str(CHECK), folder], capture_output=True, text=True)
        return result.returncode, result.stdout


def main():
    passed = failed = 0
    code, output = run(SOUND)
    if code == 0 and "note: u_index_input.port_data[230]" in output:
        passed += 1
    else:
        failed += 1
        print(f"FAIL sound stage: exit {code}\n{output}")
    for name, changes in FAULTS.items():
        code, output = run({**SOUND, **changes})
        if code == 1 and "FAIL" in output:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: exit {code}, the check let it pass\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
