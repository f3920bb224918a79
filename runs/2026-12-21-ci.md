# CI from a fresh clone

Each run is `.ci/run` in a fresh clone of the commit given, with an empty HOME, on the development machine,
with other runs beside it.

| Commit | Result | Time | Other load |
|---|---|---|---|
| 6c26a5f | fail: `model-test`, four tests of `tests/model/test_vectors.py` | 34 min 51 s | the long acquisition case, a `resets` run, a system testbench build |
| a84d7f1 | pass | 35 min 24 s | a `resets` run |

At 6c26a5f the model's vector tests took every JSON file of `tests/cases` for a model scenario, and the two
long-run scenarios added with `make system-long` carry settings that the model does not know:

```
E           ValueError: .../tests/cases/system_long_acquire.json: unknown settings ['carrier', 'case', 'clocks', ...
FAILED tests/model/test_vectors.py::test_case_vectors[system_long_acquire] - ...
```

They moved to `tests/cases/system_long/` (a84d7f1), which the model's glob does not reach, and CI passed: the
27 core runs with 619,254 checks, the system testbench's short case with 71 checks, the 8 planted faults,
and synthesis and packing of the whole device.

The run took 35 minutes against the twenty that CI aims at. Its longest chain was the system testbench: its
Verilator build took 1,038 s, against 153 s at 4b34d60, because the `resets` and `reload` cases compiled into it,
and then the 13-minute short case. The two cases now compile only into the binary of `make system-cases`
(83efa37). The CI binary's build and short case were run again after that change
(`make system-sim`: a 144-second build and 71 checks passed, 12 min 46 s in all), but a whole CI run was not.

## Fresh clone at 7749bd5 and at 5dd3a2b

`.ci/run` was run twice more from a fresh clone with an empty HOME. At 7749bd5 it failed after 623 s on one
planted fault: row 9 (`boot_requested` left set in `fw/net.c`) was missed, with `fw-test` passing. The row had
looked caught when it was put back, but only because the firmware then in the tree failed its tests for another
reason. `test_boot_written_once` (3c0f751) now catches it.

At 5dd3a2b CI passed in 695 s (11.6 minutes): lint, the unit, model, fit and firmware tests, the 30 core runs
with 670,511 checks, the system testbench's short case with 71 checks, synthesis and packing of the whole
device, and the planted faults with 9 caught, 5 equivalent, 0 missed and 0 not placed.

At 32c1526, with the restart sweep `tb_output_relock` added to `make link-test` (432 restarts, 0 failed) and the
RTL of b77ac3f, CI passed again from a fresh clone with an empty HOME in 694 s (11.6 minutes): 30 core runs with
670,511 checks, and 9 planted faults caught, 5 equivalent, 0 missed.

## Fresh clone at 350c8a8

At 350c8a8, the RTL and firmware of c3b4ffd (the accumulators' restart rule) with the restart cases of
`tb_accumulators` and `tests/fw/test_acquisition_restart.py`, CI passed from a fresh clone with an empty HOME in
1,336 s (22.3 minutes) beside the long acquisition case and a coverage build: both accumulator seeds with
72,082 checks, the firmware's 100 tests, the 30 core runs with 670,511 checks, `tb_output_relock` with 432
restarts, the system testbench's short case with 71 checks, synthesis and packing of the whole device, and 9
planted faults caught, 5 equivalent, 0 missed and 0 not placed. The run is over the twenty minutes that CI aims
at; the same tree took 11.6 minutes with the machine otherwise idle at 32c1526, and it was not repeated idle here.
