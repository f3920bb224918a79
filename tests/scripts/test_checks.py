import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIODS = ["--period", "eth_rx_clk=8.0", "--period", "cpu_clk=16.667", "--period", "dp_clk=8.333"]


def crossing(tmp_path, load, delay, source="posedge eth_rx_clk", destination="posedge cpu_clk", port="M"):
    report = {"detailed_net_timings": [{
        "driver": "source_reg", "event": source, "net": "pointer[3]", "port": "Q", "sources": [],
        "endpoints": [{"cell": load, "delay": [delay / 2, delay], "event": destination, "port": port}],
    }]}
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, ROOT / "scripts/crossing_check.py", "--report", path, *PERIODS],
                          capture_output=True, text=True)


def test_gray_bound_is_the_shorter_period(tmp_path):
    # 15 ns is inside one cpu_clk period but longer than one eth_rx_clk period
    assert crossing(tmp_path, "rx_pointer_gray_meta", 15.0).returncode == 1
    assert crossing(tmp_path, "rx_pointer_gray_meta", 7.5).returncode == 0


def test_plain_synchronizer_bound_is_the_destination_period(tmp_path):
    assert crossing(tmp_path, "status_meta", 15.0).returncode == 0
    assert crossing(tmp_path, "status_meta", 17.0).returncode == 1


def test_unsynchronized_load_fails(tmp_path):
    assert crossing(tmp_path, "status_reg", 0.5).returncode == 1


def test_reset_preset_is_listed_without_bound(tmp_path):
    result = crossing(tmp_path, "reset_meta", 30.0, port="LSR")
    assert result.returncode == 0 and " reset " in result.stdout


def test_unknown_clock_fails(tmp_path):
    assert crossing(tmp_path, "status_meta", 1.0, source="posedge link_clk[9]").returncode == 1


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, ROOT / "scripts/crossing_check.py", "--report", tmp_path / "none.json"],
                            capture_output=True, text=True)
    assert result.returncode == 1


LOG = """Info: Routing complete.
Info: Max frequency for clock '$glbnet$dp_clk': {dp:.2f} MHz ({verdict} at 120.00 MHz)
Info: Max frequency for clock '$glbnet$cpu_clk': 90.00 MHz (PASS at 60.00 MHz)
Info: Max delay posedge $glbnet$cpu_clk        -> posedge $glbnet$dp_clk : 2.10 ns
{hold}
Info: Program finished normally.
"""


def timing(tmp_path, dp=130.0, hold="", finished=True):
    log = LOG.format(dp=dp, verdict="PASS" if dp >= 120 else "FAIL", hold=hold)
    if not finished:
        log = log.replace("Program finished normally.", "")
    (tmp_path / "pnr.log").write_text(log)
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {}, "utilization": {}}))
    return subprocess.run([sys.executable, ROOT / "scripts/timing_check.py", "--log", tmp_path / "pnr.log",
                           "--report", tmp_path / "report.json", "--clocks", "dp_clk", "cpu_clk"],
                          capture_output=True, text=True)


def test_timing_passes_and_reads_the_crossing_line(tmp_path):
    result = timing(tmp_path)
    assert result.returncode == 0 and "crossing $glbnet$cpu_clk -> $glbnet$dp_clk: 2.10 ns" in result.stdout


def test_timing_fails_on_a_slow_clock_a_hold_violation_or_a_cut_log(tmp_path):
    assert timing(tmp_path, dp=110.0).returncode == 1
    assert timing(tmp_path, hold="Info: Hold/min time violation for path 'a' -> 'b'").returncode == 1
    assert timing(tmp_path, finished=False).returncode == 1


CROSSING_PASS = "crossings: 843, failures: 0\ncrossing check: PASS\n"


def summary(tmp_path, seeds, crossing=CROSSING_PASS):
    folders = []
    for name, status, timing, log in seeds:
        folder = tmp_path / name
        folder.mkdir()
        if status is not None:
            (folder / "pnr.status").write_text(f"{status}\n")
        if timing is not None:
            (folder / "timing.txt").write_text(timing)
        if log is not None:
            (folder / "pnr.log").write_text(log)
        (folder / "crossing_check.txt").write_text(crossing)
        folders.append(folder)
    return subprocess.run([sys.executable, ROOT / "scripts/run_summary.py", "--limit", "150m", *folders],
                          capture_output=True, text=True)


PASSING = "clock dp_clk: 137.06 MHz against 120.00 MHz PASS\ntiming check: PASS\n"
ROUTING = ("Info:     319000 |    68992     239660 |  453   537 |       258|     436.26    3500.03|\n")


def test_summary_passes_only_when_every_seed_meets_timing(tmp_path):
    result = summary(tmp_path, [("seed1", 0, PASSING, None), ("seed2", 0, PASSING, None)])
    assert result.returncode == 0 and result.stdout.count(" PASS ") == 2


def test_summary_reports_a_seed_stopped_at_the_limit(tmp_path):
    result = summary(tmp_path, [("seed1", 0, PASSING, None), ("seed4", 124, None, ROUTING)])
    assert result.returncode == 1
    assert "seed4 FAIL stopped at the time limit 150m while routing, iteration 319000, 258 arcs" in result.stdout


def test_summary_fails_a_seed_without_timing(tmp_path):
    result = summary(tmp_path, [("seed1", 0, PASSING, None), ("seed2", 1, None, None)])
    assert result.returncode == 1 and "seed2 FAIL no timing summary" in result.stdout
