"""The clock and reset checks fail on their bad inputs."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RATIO_CASE = ["--netlist", CASES / "ratio_clocks.v", "--top", "ratio_clocks"]
SCAN_CASE = ["--netlist", CASES / "ratio_scan.v", "--top", "ratio_scan"]


def run(script, *arguments):
    command = [sys.executable, ROOT / "scripts" / script, *arguments]
    print("running:", " ".join(str(part) for part in command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout[-4000:])
    return result.returncode, result.stdout + result.stderr


def test_cross_ratio_fails_on_cut_crossings_and_late_branch(tmp_path):
    status, output = run("cross_ratio.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks_bad.sdc",
                         "--csv", tmp_path / "cross_ratio.csv")
    assert status == 1, output
    assert "u_core_a (clk_core) to u_obs_d/D (clk_obs), unconstrained endpoint" in output
    assert "u_smp_b (clk_smp) to u_core_c/D (clk_core), startpoint has no check to clk_core" in output
    assert "u_test_e (none) to u_core_c/D (clk_core), startpoint has no clock" in output
    assert re.search(r"skew \d+\.\d ps at slow: u_obs_d \(clk_obs\) to u_core_c/D \(clk_core\)", output)
    assert (tmp_path / "cross_ratio.csv").is_file()


def test_cross_ratio_passes_on_balanced_case(tmp_path):
    status, output = run("cross_ratio.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks.sdc",
                         "--csv", tmp_path / "cross_ratio.csv")
    assert status == 0, output
    assert "cross_ratio: PASS, 8 pairs timed" in output
    assert len((tmp_path / "cross_ratio.csv").read_text().splitlines()) == 9


def test_cross_ratio_leaves_out_held_scan_inputs(tmp_path):
    status, output = run("cross_ratio.py", *SCAN_CASE, "--sdc", CASES / "ratio_scan.sdc",
                         "--csv", tmp_path / "cross_ratio.csv")
    assert status == 0, output
    assert "u_lockup (clk_core) to u_smp_b/SI (clk_smp) left out, scan_en holds the scan input" in output
    assert "cross_ratio: PASS, 4 pairs timed" in output


def test_cross_ratio_fails_on_free_scan_input(tmp_path):
    status, output = run("cross_ratio.py", *SCAN_CASE, "--sdc", CASES / "ratio_scan_free.sdc",
                         "--csv", tmp_path / "cross_ratio.csv")
    assert status == 1, output
    assert "u_lockup (clk_core) to u_smp_b/SI (clk_smp), startpoint has no check to clk_smp" in output


def test_cross_ratio_fails_on_unreadable_database(tmp_path):
    status, output = run("cross_ratio.py", "--db", CASES / "ratio_clocks.sdc", "--sdc", CASES / "ratio_clocks.sdc",
                         "--corners", "slow", "--csv", tmp_path / "cross_ratio.csv")
    assert status == 1, output
    assert "cross_ratio: FAIL" in output


def test_cross_ratio_fails_on_time_out(tmp_path):
    status, output = run("cross_ratio.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks.sdc", "--timeout", "1",
                         "--csv", tmp_path / "cross_ratio.csv")
    assert status == 1, output
    assert "cross_ratio: FAIL, time-out after 1 s at the slow corner" in output


def test_clock_report_fails_on_late_sinks(tmp_path):
    status, output = run("clock_report.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks_late.sdc",
                         "--csv", tmp_path / "clock_report.csv")
    assert status == 1, output
    assert re.search(r"clk_core insertion \d+\.\d ps at u_core_c/CLK exceeds 350 ps", output)
    assert re.search(r"clk_core skew \d+\.\d ps between u_\w+_divider/CLK and u_core_c/CLK exceeds 80 ps", output)
    assert re.search(r"clk_obs insertion \d+\.\d ps at u_obs_d/CLK exceeds 420 ps", output)


def test_clock_report_fails_on_register_without_clock(tmp_path):
    status, output = run("clock_report.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks_bad.sdc",
                         "--csv", tmp_path / "clock_report.csv")
    assert status == 1, output
    assert "clock_report: u_test_e (DFFHQNx1_ASAP7_75t_L) has no clock" in output


def test_clock_report_passes_on_balanced_case(tmp_path):
    status, output = run("clock_report.py", *RATIO_CASE, "--sdc", CASES / "ratio_clocks.sdc",
                         "--csv", tmp_path / "clock_report.csv")
    assert status == 0, output
    assert "clock_report: PASS" in output


def test_clock_report_fails_on_missing_database(tmp_path):
    status, output = run("clock_report.py", "--db", CASES / "missing.odb", "--csv", tmp_path / "clock_report.csv")
    assert status == 1, output
    assert "missing.odb is missing" in output


def test_reset_x_fails_on_cut_reset(tmp_path):
    status, output = run("reset_x.py", "--netlist", CASES / "reset_x_cut.v", "--build", tmp_path)
    assert status == 1, output
    assert "reset_x: coef_valid = x at 50.863 ns" in output
    assert "reset_x: FAIL, 386 X or Z values on outputs" in output


def test_reset_x_passes_on_held_reset(tmp_path):
    status, output = run("reset_x.py", "--netlist", CASES / "reset_x_good.v", "--build", tmp_path)
    assert status == 0, output
    assert "reset_x: PASS" in output


def test_reset_x_fails_on_compile_error(tmp_path):
    status, output = run("reset_x.py", "--netlist", CASES / "reset_x_broken.v", "--build", tmp_path)
    assert status == 1, output
    assert "reset_x: FAIL, compile error" in output


def test_reset_x_fails_on_missing_netlist(tmp_path):
    status, output = run("reset_x.py", "--netlist", CASES / "missing.v", "--build", tmp_path)
    assert status == 1, output
    assert "missing.v is missing" in output
