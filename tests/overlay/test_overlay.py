#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/grade_overlay.py"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def overlay(out, pdk_root=PDK_ROOT, flow_home=FLOW_HOME):
    command = [sys.executable, str(SCRIPT), "--out", str(out), "--pdk-root", str(pdk_root), "--flow-home", str(flow_home)]
    return subprocess.run(command, capture_output=True, text=True)


def copy_kit(summary, folder):
    """Copies the kit files that the overlay read, under the same paths below new PDK and flow roots."""
    pdk_root, flow_home = folder / "pdk", folder / "flow"
    for path in (Path(path) for paths in summary["kit"].values() for path in paths):
        for real, copy in ((PDK_ROOT, pdk_root), (FLOW_HOME, flow_home)):
            if path.is_relative_to(real):
                target = copy / path.relative_to(real)
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(path, target)
    return pdk_root, flow_home


def test_real_kit():
    with tempfile.TemporaryDirectory() as folder:
        result = overlay(Path(folder))
        assert result.returncode == 0, result.stderr
        timing = (Path(folder) / "grade_timing.tcl").read_text()
        routing = (Path(folder) / "grade_routing.tcl").read_text()
        summary = json.loads((Path(folder) / "grade_overlay.json").read_text())

    assert "set_timing_derate -early 0.95\n" in timing
    assert "set_timing_derate -late -net_delay 1.05\n" in timing
    assert "set_timing_derate -late -cell_delay 1.092\n" in timing
    assert "set_max_transition 0.9 [current_design]\n" in timing
    assert "set_max_transition -clock_path 0.45 [all_clocks]\n" in timing
    assert "set_max_fanout 8 [current_design]\n" in timing
    assert "Metal4 0.4 Metal5 0.4" in routing and "-spacing {Metal4 0.42 Metal5 0.42}" in routing

    kept = summary["max_transition_ns"]["kit_limits_kept"]
    assert kept["RM_IHPSG13_1P_512x64_c2_bm_bist/A_DIN (data)"]["slow_1p08V"] == 0.5952
    assert "slow_1p08V" not in kept["RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK (clock)"]
    assert not any(name.startswith("sg13g2_") for name in kept)


def test_loosened_kit_copy():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        first = overlay(folder / "real")
        assert first.returncode == 0, first.stderr
        pdk_root, flow_home = copy_kit(json.loads((folder / "real/grade_overlay.json").read_text()), folder)

        # The copy, still unchanged, gives the same overlay.
        same = overlay(folder / "copy", pdk_root, flow_home)
        assert same.returncode == 0, same.stderr
        assert (folder / "copy/grade_timing.tcl").read_text() == (folder / "real/grade_timing.tcl").read_text()

        # Wide Metal4 wires now need 0.5 um, more than the trunk rule's doubled 0.42 um.
        lef = flow_home / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
        text = lef.read_text()
        layer = re.search(r"^LAYER Metal4\n.*?^END Metal4", text, re.M | re.S)
        changed = re.sub(r"(WIDTH 0\.39\s+0\.21)\s+0\.24\s+0\.24", r"\1 0.50 0.50", layer[0])
        assert changed != layer[0]
        lef.write_text(text.replace(layer[0], changed))

        loose = overlay(folder / "loose", pdk_root, flow_home)
        assert loose.returncode == 1, loose.stdout + loose.stderr
        assert "Metal4" in loose.stderr and "loosen" in loose.stderr, loose.stderr
        assert not (folder / "loose/grade_timing.tcl").exists()


if __name__ == "__main__":
    tests = [test_real_kit, test_loosened_kit_copy]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"overlay: {len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
