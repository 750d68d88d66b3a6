import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def make(*arguments):
    command = ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk", *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def check_targets(*arguments):
    command = [sys.executable, "scripts/check_targets.py", *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


# scan shift

def test_scan_shift_passes_on_good_chains(tmp_path):
    result = make("scan_shift.netlist", f"NETLIST={CASES}/scan_shift/good.v", "TOP=xbar_slice", f"OUT={tmp_path}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS scan shift: 16 chains" in result.stdout


def test_scan_shift_fails_on_broken_chain(tmp_path):
    result = make("scan_shift.netlist", f"NETLIST={CASES}/scan_shift/broken_chain.v", "TOP=xbar_slice",
                  f"OUT={tmp_path}")
    assert result.returncode != 0
    assert "chain 5 breaks after 1 flops" in result.stdout


def test_scan_shift_fails_on_closed_clock_gate(tmp_path):
    result = make("scan_shift.netlist", f"NETLIST={CASES}/scan_shift/closed_gate.v", "TOP=xbar_slice",
                  f"OUT={tmp_path}")
    assert result.returncode != 0
    assert "SCAN SHIFT FAIL: 1 chains" in result.stdout
    log = (tmp_path / "sim.log").read_text()
    assert "scan chain 3: length 2" in log and "FAIL" in log


def test_scan_shift_fails_on_missing_netlist(tmp_path):
    result = make("scan_shift.netlist", f"NETLIST={tmp_path}/absent.v", "TOP=xbar_slice", f"OUT={tmp_path}")
    assert result.returncode != 0
    assert "missing netlist" in result.stdout


# four-state resets

def test_fourstate_fails_on_unreset_output(tmp_path):
    result = make("fourstate.sources", "LEVEL=xbar_tile", f"SOURCES=--rtl {CASES}/fourstate/unreset_tile.sv",
                  f"OUT={tmp_path}")
    assert result.returncode != 0
    log = (tmp_path / "sim.log").read_text()
    assert "egr_valid unknown in" in log
    assert "FOURSTATE FAIL" in log
    assert "csr_ack known from" in log


def test_fourstate_fails_on_missing_source(tmp_path):
    result = make("fourstate.sources", "LEVEL=xbar_tile", f"SOURCES=--rtl {tmp_path}/absent.sv", f"OUT={tmp_path}")
    assert result.returncode != 0
    assert "ERROR fourstate: missing" in result.stdout


# targets

def test_targets_fail_on_bad_reports():
    case = CASES / "check_targets"
    result = check_targets("--build", str(case / "levels"), "--signoff", str(case / "signoff"),
                           "--tile-def", str(case / "tile.def"), "--slice-lef", str(case / "slice.lef"),
                           "--slice-sdc", str(case / "narrow_chain.sdc"))
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert any(line.startswith("PASS  xbar_slice utilisation") for line in lines)
    assert any(line.startswith("FAIL  xbar_slice SLVT cells") and "40.2%" in line for line in lines)
    assert any(line.startswith("FAIL  xbar_slice IR drop") and "1.40%" in line for line in lines)
    assert any(line.startswith("----  xbar_tile IR drop") and "not measured:" in line and "made from another" in line
               for line in lines)
    assert any(line.startswith("----  IR drop of both levels") for line in lines)
    assert any(line.startswith("FAIL  xbar_tile channel u_slice1-u_slice2") for line in lines)
    assert any(line.startswith("PASS  xbar_tile aspect") for line in lines)
    assert any(line.startswith("FAIL  budget col_in (in)") for line in lines)
    assert any(line.startswith("FAIL  budget slice to slice") for line in lines)
    assert any(line.startswith("FAIL  budget channels between slices") and "2 x" in line for line in lines)
    assert any(line.startswith("----  budgets in the placed contexts") and "not measured:" in line for line in lines)
    assert lines[-1].startswith("FAIL targets:")


def test_targets_fail_on_missing_flop_stage():
    case = CASES / "check_targets"
    result = check_targets("--build", str(case / "levels"), "--tile-netlist", str(case / "fbus_tile.v"),
                           "--slice-netlist", str(case / "fbus_slice.v"), "--fbus-bits", "4")
    assert result.returncode == 1
    assert "1 stages x 1, 2 stages x 3" in result.stdout


def test_targets_fail_on_unparsed_constraint():
    case = CASES / "check_targets"
    result = check_targets("--build", str(case / "levels"), "--slice-sdc", str(case / "unparsed.sdc"))
    assert result.returncode == 1
    assert "----  partition budgets" in result.stdout
    assert "$south_inputs is not a set of ports" in result.stdout


def test_targets_fail_on_budget_missed_in_place():
    case = CASES / "check_targets"
    result = check_targets("--build", str(case / "levels"), "--budgets", str(case / "budgets"),
                           "--flat", str(case / "flat"), "--slice-sdc", str(case / "narrow_chain.sdc"),
                           "--slice-shift-sdc", str(case / "shift.sdc"))
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert any(line.startswith("PASS  budget func u_slice0") for line in lines)
    assert any(line.startswith("FAIL  budget func u_slice1") and "-20.0 ps at ing_data[0] max" in line
               for line in lines)
    assert "ing_data (input max): 430.0 ps against 410 ps" in result.stdout
    assert any(line.startswith("FAIL  budget func u_slice2") and "col_out[0] min" in line for line in lines)
    assert any(line.startswith("PASS  budget shift u_slice2") for line in lines)
    assert any(line.startswith("PASS  budget func clock spread, views") for line in lines)
    assert any(line.startswith("FAIL  budget clock spread, flat") and "30.5 ps" in line for line in lines)


def test_targets_fail_on_unparsed_budgets():
    case = CASES / "check_targets"
    result = check_targets("--build", str(case / "levels"), "--budgets", str(case / "unparsed_budgets"),
                           "--slice-sdc", str(case / "narrow_chain.sdc"), "--slice-shift-sdc", str(case / "shift.sdc"))
    assert result.returncode == 1
    assert "not measured:" in result.stdout and "unparsed line 'pin u_slice1 ing_data[0] input late" in result.stdout


# timing of the slice pins in the placed top

def test_budgets_fail_without_inputs(tmp_path):
    result = make("budgets", f"BUILD={tmp_path}", f"xbar_tile_db={tmp_path}/absent.odb", "THREADS=1")
    assert result.returncode != 0
    log = (tmp_path / "checks" / "budgets" / "slice_func_slow.log").read_text()
    assert "PORT BUDGETS FAIL: missing" in log


# flat timing

def test_flat_timing_fails_without_final_views(tmp_path):
    result = make("flat_timing", f"BUILD={tmp_path}", "THREADS=1")
    assert result.returncode != 0
    assert "FLAT TIMING FAIL: func slow, 4 inputs missing" in result.stdout
    assert "FLAT TIMING FAIL: flat_timing.func.slow flat_timing.func.fast flat_timing.shift.slow" in result.stdout


def test_flat_timing_fails_without_slices(tmp_path):
    case = CASES / "flat_timing"
    result = make("flat_timing.func.slow", f"BUILD={tmp_path}", "THREADS=1",
                  f"FLAT_TILE_NETLIST={case}/no_slices_tile.v", f"FLAT_TILE_SPEF={case}/no_slices_tile.v",
                  f"FLAT_SLICE_NETLIST={case}/slice.v", f"FLAT_SLICE_SPEF={case}/slice.v")
    assert result.returncode != 0
    assert "FLAT TIMING FAIL: func slow, u_slice0 is not an xbar_slice" in result.stdout


# routing check

def route_check(tmp_path, case):
    return make("route_check.def", f"DEF={case}", "MACROS=", f"OUT={tmp_path}")


def test_route_check_passes_on_wires_apart(tmp_path):
    result = route_check(tmp_path, CASES / "route_check" / "clean.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ROUTE CHECK PASS" in result.stdout


def test_route_check_fails_on_short(tmp_path):
    result = route_check(tmp_path, CASES / "route_check" / "short.def")
    assert result.returncode != 0
    assert "ROUTE CHECK FAIL: 1 markers" in result.stdout


def test_route_check_fails_on_missing_def(tmp_path):
    result = route_check(tmp_path, tmp_path / "absent.def")
    assert result.returncode != 0
    assert "ROUTE CHECK FAIL: no DEF at" in result.stdout
