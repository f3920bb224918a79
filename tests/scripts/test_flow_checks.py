import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# TIMING CHECK
# Log lines as nextpnr 0.11 writes them for the device, with the placer's estimate ahead of the routed figures
PLACED = "Info: Max frequency for clock '$glbnet$eth_tx_clk': 190.00 MHz (PASS at 125.00 MHz)\n"
APPLIED = """Info: constraining clock net 'ref_clk_p' to 100.00 MHz
Info: constraining clock net 'dp_clk' to 120.00 MHz
Info: constraining clock net 'link_clk_p[0]' to 150.00 MHz
Info: constraining clock net 'eth_tx_clk' to 125.00 MHz
"""
ROUTED = """Info: Routing complete.
Info: Max frequency for clock           '$glbnet$link_clk[5]': 171.06 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                '$glbnet$dp_clk': 120.28 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock            '$glbnet$eth_tx_clk': 172.00 MHz (PASS at 125.00 MHz)

Info: Clock '$glbnet$out_clk_90' has no interior paths
Info: Max delay posedge $glbnet$link_clk[5] -> posedge $glbnet$dp_clk : 2.48 ns
"""
LPF = """FREQUENCY PORT "ref_clk_p" 100 MHZ;
FREQUENCY NET "dp_clk" 120 MHZ;
FREQUENCY PORT "link_clk_p[0]" 150 MHZ;
FREQUENCY NET "eth_tx_clk" 125 MHZ;
"""


def netlist():
    """A routed netlist with the link clock pad, its buffer to the net nextpnr names link_clk[5], and the PLL
    reference pad."""
    cells = {
        "link_clk_p[0]$tr_io": {"type": "TRELLIS_IO", "connections": {"B": [10], "O": [11]}},
        "$gbuf$link_clk[5]": {"type": "DCCA", "connections": {"CLKI": [11], "CLKO": [12]}},
        "ref_clk_p$tr_io": {"type": "TRELLIS_IO", "connections": {"B": [20], "O": [21]}},
        "pll0": {"type": "EHXPLLL", "connections": {"CLKI": [21], "CLKOP": [30]}},
        "$gbuf$dp_clk": {"type": "DCCA", "connections": {"CLKI": [30], "CLKO": [31]}},
        "$gbuf$eth_tx_clk": {"type": "DCCA", "connections": {"CLKI": [40], "CLKO": [41]}},
    }
    names = {"link_clk_p[0]": [10], "link_clk[5]": [11], "$glbnet$link_clk[5]": [12], "ref_clk_p": [20],
             "dp_clk": [30], "$glbnet$dp_clk": [31], "eth_tx_clk": [40], "$glbnet$eth_tx_clk": [41]}
    return {"modules": {"top": {"cells": cells, "netnames": {name: {"bits": bits} for name, bits in names.items()}}}}


def timing(tmp_path, log, lpf=LPF, use_lpf=True, use_netlist=True):
    (tmp_path / "pnr.log").write_text(log + "Info: Program finished normally.\n")
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {}, "utilization": {}}))
    (tmp_path / "top.lpf").write_text(lpf)
    (tmp_path / "routed.json").write_text(json.dumps(netlist()))
    command = [sys.executable, ROOT / "scripts/timing_check.py", "--log", tmp_path / "pnr.log",
               "--report", tmp_path / "report.json", "--clocks", "dp_clk"]
    if use_lpf:
        command += ["--lpf", tmp_path / "top.lpf"]
    if use_netlist:
        command += ["--netlist", tmp_path / "routed.json"]
    return subprocess.run(command, capture_output=True, text=True)


def test_every_lpf_clock_is_followed_to_its_domain(tmp_path):
    result = timing(tmp_path, APPLIED + PLACED + ROUTED)
    assert result.returncode == 0, result.stdout
    assert "target link_clk_p[0] 150 MHz: $glbnet$link_clk[5] timed" in result.stdout
    assert "target ref_clk_p 100 MHz: PLL reference" in result.stdout


def test_ignored_constraint_fails(tmp_path):
    # nextpnr's warning, after which the clock is timed against its default 12 MHz
    log = (APPLIED.replace("link_clk_p[0]' to 150.00 MHz", "link_clk_p[9]' to 150.00 MHz")
           + "Warning: net 'link_clk_p[0]' does not exist in design, ignoring clock constraint\n"
           + ROUTED.replace("PASS at 150.01 MHz", "PASS at 12.00 MHz"))
    result = timing(tmp_path, log, use_lpf=False, use_netlist=False)
    assert result.returncode == 1
    assert "FAIL clock constraint on link_clk_p[0] ignored by nextpnr" in result.stdout
    assert "timed against nextpnr's default 12.00 MHz" in result.stdout
    assert "not applied by nextpnr" in timing(tmp_path, log).stdout


def test_clock_at_the_default_target_fails_without_a_warning(tmp_path):
    result = timing(tmp_path, ROUTED.replace("PASS at 125.00 MHz", "PASS at 12.00 MHz"), use_lpf=False)
    assert result.returncode == 1 and "$glbnet$eth_tx_clk is timed against nextpnr's default" in result.stdout


def test_missing_clock_fails(tmp_path):
    # The link clock is in the placer's estimate only, and eth_tx_clk is gone from the routed figures
    log = APPLIED + ROUTED.replace("'$glbnet$link_clk[5]'", "'$glbnet$other'").replace("eth_tx_clk", "eth_tx_cl")
    result = timing(tmp_path, PLACED + log)
    assert result.returncode == 1
    assert "FREQUENCY PORT link_clk_p[0] 150 MHz reaches no clock of the timing report" in result.stdout
    assert "FREQUENCY NET eth_tx_clk 125 MHz reaches no clock of the timing report" in result.stdout


def test_clock_timed_at_another_frequency_fails(tmp_path):
    log = APPLIED.replace("'dp_clk' to 120.00", "'dp_clk' to 130.00") + ROUTED
    result = timing(tmp_path, log, lpf=LPF.replace('"dp_clk" 120', '"dp_clk" 130'))
    assert result.returncode == 1 and "its LPF target dp_clk is 130 MHz" in result.stdout


def test_port_target_needs_the_netlist(tmp_path):
    result = timing(tmp_path, APPLIED + ROUTED, use_netlist=False)
    assert result.returncode == 1 and "cannot be followed to its clock without --netlist" in result.stdout


def test_unparsed_lpf_frequency_fails(tmp_path):
    result = timing(tmp_path, APPLIED + ROUTED, lpf=LPF + 'FREQUENCY NET "cpu_clk" 60;\n')
    assert result.returncode == 1 and "unparsed FREQUENCY line" in result.stdout


def test_log_without_routed_timing_fails(tmp_path):
    result = timing(tmp_path, APPLIED + PLACED, use_lpf=False, use_netlist=False)
    assert result.returncode == 1 and "no timing section after routing" in result.stdout


# SEED VERDICTS
TIMING_PASS = "clock $glbnet$dp_clk: 120.28 MHz against 120.00 MHz PASS\ntiming check: PASS\n"
TIMING_FAIL = ("clock $glbnet$dp_clk: 119.49 MHz against 120.00 MHz FAIL\n"
               "FAIL clock $glbnet$dp_clk reaches 119.49 MHz, below 120.00 MHz\ntiming check: FAIL\n")
CROSSING_PASS = "crossings: 843, failures: 0\ncrossing check: PASS\n"
CROSSING_FAIL = ("FAIL posedge dp_clk -> posedge cpu_clk unsynchronized status -> status_reg.M 0.500 ns bound "
                 "0.000 ns FAIL\ncrossings: 843, failures: 1\ncrossing check: FAIL\n")


def seeds(tmp_path, specification, *options):
    folders = []
    for name, timing_text, crossing_text in specification:
        folder = tmp_path / name
        folder.mkdir()
        (folder / "pnr.status").write_text("0\n")
        if timing_text is not None:
            (folder / "timing.txt").write_text(timing_text)
        if crossing_text is not None:
            (folder / "crossing_check.txt").write_text(crossing_text)
        folders.append(folder)
    return subprocess.run([sys.executable, ROOT / "scripts/run_summary.py", "--limit", "150m", *options, *folders],
                          capture_output=True, text=True)


def test_failing_crossing_check_fails_the_seed(tmp_path):
    result = seeds(tmp_path, [("seed1", TIMING_PASS, CROSSING_FAIL)])
    assert result.returncode == 1 and "seed1 FAIL crossing check did not pass, 1 failures" in result.stdout


def test_missing_crossing_check_fails_the_seed(tmp_path):
    result = seeds(tmp_path, [("seed1", TIMING_PASS, None)])
    assert result.returncode == 1 and "seed1 FAIL no crossing check" in result.stdout


def test_timing_summary_without_its_verdict_fails(tmp_path):
    result = seeds(tmp_path, [("seed1", TIMING_PASS.replace("timing check: PASS\n", ""), CROSSING_PASS)])
    assert result.returncode == 1 and "timing check did not pass" in result.stdout


def test_every_seed_is_printed_and_the_committed_seed_decides(tmp_path):
    specification = [("seed1", TIMING_PASS, CROSSING_PASS), ("seed2", TIMING_FAIL, CROSSING_PASS),
                     ("seed3", TIMING_PASS, CROSSING_FAIL), ("seed4", TIMING_PASS, CROSSING_PASS)]
    result = seeds(tmp_path, specification, "--committed", "seed1")
    assert result.returncode == 0, result.stdout
    assert "seed1 PASS" in result.stdout and "seed4 PASS" in result.stdout
    assert "seed2 FAIL clock $glbnet$dp_clk reaches 119.49 MHz" in result.stdout
    assert "seed3 FAIL crossing check did not pass" in result.stdout
    assert "other seeds: 1 of 3 pass" in result.stdout


def test_failing_committed_seed_fails_the_run(tmp_path):
    specification = [("seed1", TIMING_PASS, CROSSING_FAIL), ("seed2", TIMING_PASS, CROSSING_PASS)]
    result = seeds(tmp_path, specification, "--committed", "seed1")
    assert result.returncode == 1 and "committed seed seed1: FAIL" in result.stdout
    assert "seed2 PASS" in result.stdout


def test_no_other_passing_seed_fails_the_run(tmp_path):
    specification = [("seed1", TIMING_PASS, CROSSING_PASS), ("seed2", TIMING_FAIL, CROSSING_PASS)]
    result = seeds(tmp_path, specification, "--committed", "seed1")
    assert result.returncode == 1 and "none passes" in result.stdout


def test_verdict_file_is_written_for_a_failing_seed(tmp_path):
    result = seeds(tmp_path, [("seed1", TIMING_PASS, CROSSING_FAIL)], "--write-verdict")
    assert result.returncode == 0
    assert (tmp_path / "seed1" / "verdict.txt").read_text().splitlines()[0] == "FAIL"


# PLANTED FAULTS
HEADER = "id\tfile\tline\toperator\toriginal\tmutated\tcheck\tnote\n"
SOURCE = "".join(f"filler {n};\n" for n in range(100)) + "total = first + second;\nlast = 1;\n"
ROW = "1\tunit.c\t101\tadd-to-sub\ttotal = first + second;\ttotal = first - second;\tunit-test\t\n"
OTHER_ROW = "2\tunit.c\t102\tconstant-plus-one\tlast = 1;\tlast = 2;\tunit-test\t\n"
REPEATED = "first copy\nx = a + b;\n" + "".join(f"filler {n};\n" for n in range(10)) + "second copy\nx = a + b;\n"
REPEATED_ROW = "1\tunit.c\t14\tadd-to-sub\tx = a + b;\tx = a - b;\tmarked-test\t\n"


def edit(tree, source):
    # The reference copy is what unit-test compares against, so every planted fault is caught
    (tree / "unit.c").write_text(source)
    (tree / "unit.c.reference").write_text(source)


def mutation_tree(tmp_path, rows, source=SOURCE, commit=True):
    tree = tmp_path / "tree"
    (tree / "tests").mkdir(parents=True)
    edit(tree, source)
    (tree / "Makefile").write_text("unit-test:\n\tcmp -s unit.c unit.c.reference\n"
                                   "marked-test:\n\tgrep -A1 '^second copy' unit.c | grep -q 'a + b'\n")
    (tree / "tests/mutations.tsv").write_text("# Planted faults\n" + HEADER + "".join(rows))
    subprocess.run(["git", "init", "-q"], cwd=tree, check=True)
    subprocess.run(["git", "add", "."], cwd=tree, check=True)
    if commit:
        subprocess.run(["git", "-c", "user.name=test", "-c", "user.email=test@localhost", "commit", "-qm", "draw"],
                       cwd=tree, check=True)
    return tree


def mutation_run(tree):
    return subprocess.run([sys.executable, ROOT / "scripts/mutation.py", "run", "--workdir", tree / "mutants",
                           "--jobs", "1"], capture_output=True, text=True, cwd=tree)


def test_row_whose_line_moved_is_found_in_its_file(tmp_path):
    tree = mutation_tree(tmp_path, [ROW, OTHER_ROW], commit=False)
    edit(tree, "".join(f"extra {n};\n" for n in range(60)) + SOURCE)
    result = mutation_run(tree)
    assert result.returncode == 0, result.stdout
    assert "unit.c:161 add-to-sub unit-test: caught" in result.stdout


def test_committed_row_is_followed_through_the_history(tmp_path):
    tree = mutation_tree(tmp_path, [ROW, OTHER_ROW])
    edit(tree, "".join(f"extra {n};\n" for n in range(60)) + SOURCE)
    result = mutation_run(tree)
    assert result.returncode == 0, result.stdout
    assert "followed from line 101" in result.stdout and "unit.c:161 add-to-sub unit-test: caught" in result.stdout


def test_row_whose_text_is_gone_fails_the_run(tmp_path):
    tree = mutation_tree(tmp_path, [ROW, OTHER_ROW])
    edit(tree, SOURCE.replace("total = first + second;", "total = first + third;"))
    result = mutation_run(tree)
    assert result.returncode == 1, result.stdout
    assert "is nowhere in unit.c" in result.stdout and "line gone" not in result.stdout


def test_repeated_line_keeps_its_place(tmp_path):
    # The second of two equal lines is drawn, and 30 lines come in between them afterwards
    tree = mutation_tree(tmp_path, [REPEATED_ROW], source=REPEATED)
    edit(tree, REPEATED.replace("second copy", "".join(f"more {n};\n" for n in range(30)) + "second copy"))
    result = mutation_run(tree)
    assert result.returncode == 0, result.stdout
    assert "unit.c:44 add-to-sub marked-test: caught" in result.stdout


def test_repeated_line_that_cannot_be_told_apart_fails(tmp_path):
    tree = mutation_tree(tmp_path, [REPEATED_ROW], source=REPEATED, commit=False)
    edit(tree, "new line\n" + REPEATED)
    result = mutation_run(tree)
    assert result.returncode == 1 and "occurs 2 times" in result.stdout


def test_equivalent_row_needs_its_reason(tmp_path):
    tree = mutation_tree(tmp_path, [ROW, OTHER_ROW.replace("\t\n", "\tequivalent\n")])
    result = mutation_run(tree)
    assert result.returncode == 1 and "equivalent with no written reason" in result.stdout


def test_row_that_no_longer_gives_its_fault_fails(tmp_path):
    tree = mutation_tree(tmp_path, [ROW.replace("first - second", "first * second"), OTHER_ROW])
    result = mutation_run(tree)
    assert result.returncode == 1 and "does not give the recorded fault" in result.stdout


# FLOORPLAN
def placed(kind, x, y):
    return {"type": kind, "connections": {}, "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLOT"}}


def floorplan(tmp_path, cells, *options):
    design = {"modules": {"top": {"cells": cells, "netnames": {}}}}
    (tmp_path / "routed.json").write_text(json.dumps(design))
    return subprocess.run([sys.executable, ROOT / "scripts/floorplan_report.py", tmp_path / "routed.json",
                           "--run", "test run, seed 1", *options], capture_output=True, text=True)


CELLS = {
    "core.g_bank[1].u_analysis_bank.multiply.0": placed("MULT18X18D", 40, 58),
    "core.g_bank[1].u_analysis_bank.multiply.1": placed("MULT18X18D", 52, 70),
    "core.g_bank[1].u_analysis_bank.delay.0": placed("DP16KD", 45, 46),
    "core.u_corner_turn.bank.0": placed("DP16KD", 60, 22),
    "core.u_accumulators.u_core.ram.0": placed("DP16KD", 100, 82),
    "core.u_accumulators.u_core.sum_LUT4_Z": placed("TRELLIS_COMB", 98, 80),
}


def test_floorplan_gives_each_unit_its_blocks(tmp_path):
    result = floorplan(tmp_path, CELLS)
    assert result.returncode == 0, result.stdout
    assert ("   * - analysis bank 1\n     - 1\n     - 45-45\n     - 46-46\n     - 2\n     - 40-52\n     - 58-70"
            in result.stdout)
    assert "   * - corner turn\n     - 1\n     - 60-60" in result.stdout
    assert "The run's constraints hold no region." in result.stdout


def test_floorplan_lists_a_region(tmp_path):
    (tmp_path / "place.py").write_text('ctx.createRectangularRegion("tx", 76, 16, 112, 28)\n')
    result = floorplan(tmp_path, CELLS, "--constraints", tmp_path / "place.py")
    assert result.returncode == 0 and 'createRectangularRegion("tx", 76, 16, 112, 28)' in result.stdout


def test_floorplan_fails_on_an_unplaced_cell(tmp_path):
    cells = dict(CELLS, **{"core.u_corner_turn.bank.1": {"type": "DP16KD", "connections": {}, "attributes": {}}})
    assert floorplan(tmp_path, cells).returncode == 1


def test_floorplan_replaces_only_its_table(tmp_path):
    document = tmp_path / "floorplan.rst"
    document.write_text("Floorplan\n=========\n\n.. floorplan table begin\n\nstale figures\n\n.. floorplan table end\n\nAfter.\n")
    assert floorplan(tmp_path, CELLS, "--update", document).returncode == 0
    text = document.read_text()
    assert "stale figures" not in text and "analysis bank 1" in text and text.endswith("\n\nAfter.\n")
    document.write_text("Floorplan\n")
    assert floorplan(tmp_path, CELLS, "--update", document).returncode == 1
