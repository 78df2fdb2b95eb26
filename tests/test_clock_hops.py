"""Clock-tree hops: a tree net's long M3 run is cut and bridged on M5."""

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE = CASES / "clock_hops_stub.def"
CONFIG = ROOT / "flow" / "config.mk"


def run(*arguments):
    command = ["openroad", "-python", "-no_init", "-exit", *arguments]
    print("running:", " ".join(str(part) for part in command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout[-4000:])
    return result.returncode, result.stdout + result.stderr


def test_floorplan_check_fails_on_long_tree_runs():
    status, output = run("scripts/check_floorplan.py", "--def", CASE, "--config", CONFIG, "--routed")
    assert status == 1, output
    assert "clock net clk_core runs 3.0 um on M1 to M3" in output
    assert "clock net clk_scan runs 3.0 um on M1 to M3" in output
    assert "clock net clk_ring runs 5.0 um on M1 to M3" in output


def test_clock_hops_cuts_gap_middle_and_keeps_stub(tmp_path):
    # clk_core and clk_scan run 3.0 um on M3 from a via up to M4 to a via
    # down to M2, so only a cut inside the gap that leaves the M2 via a stub
    # serves. A ground strap on M5 covers every track that clk_scan could
    # use. clk_ring runs 5.0 um with a via down to M2 halfway and at the
    # top, so it takes two cuts, the second on what the first leaves.
    lifted = tmp_path / "lifted.odb"
    report = tmp_path / "hops.txt"
    status, output = run("scripts/clock_hops.py", "--def", CASE, "--output", lifted, "--report", report)
    assert status == 0, output
    lines = report.read_text()
    assert "clk_core run at x 3.009 from y 1.020 to 4.020: cut 1.020 to 3.870 keeping stub 3.870 to 4.020, bridged on M5" in lines
    assert "clk_core now has 1 wire parts as before, longest M3 run 0.150 um" in lines
    assert "LEFT clk_scan run at x 13.009 from y 1.020 to 4.020" in lines
    assert "has no free M5 track" in lines
    assert "clk_ring run at x 7.009 from y 1.020 to 6.020: cut 1.020 to 3.520 with 2.500 um still over 2.0 um, bridged on M5" in lines
    assert "clk_ring run at x 7.009 from y 3.520 to 6.020: cut 3.660 to 5.886 keeping stub 5.886 to 6.020, bridged on M5" in lines
    assert "clk_ring now has 1 wire parts as before, longest M3 run 0.140 um" in lines
    assert "1 runs left as routed" in lines

    status, output = run("scripts/check_floorplan.py", "--db", lifted, "--config", CONFIG, "--routed")
    assert status == 1, output
    assert "clock net clk_core runs" not in output
    assert "clock net clk_ring runs" not in output
    assert "clock net clk_scan runs 3.0 um on M1 to M3" in output


def test_clock_hops_fails_on_missing_input(tmp_path):
    status, output = run("scripts/clock_hops.py", "--db", CASES / "missing.odb",
                         "--output", tmp_path / "lifted.odb", "--report", tmp_path / "hops.txt")
    assert status != 0, output
    assert not (tmp_path / "lifted.odb").exists()
