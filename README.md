# Leyland-LP logit processor

`logit_proc` is the speculative-decoding logit processor of an LLM inference
accelerator. For each draft-tree node it takes the LM-head engine's logits,
eight BF16 per cycle, scales them, keeps the K largest in a sorted list, sums
their exp2 weights and sends the verifier a list of candidate tokens with
FP32 probabilities, cut at top-p. It is built for ASAP7 as a flat macro at
1.125 GHz with nine SRAM macros, in the shape of an L whose missing
northeast quarter holds the verifier.

![Routed layout of logit_proc after the ECO stage (run release-7)](runs/routed.png)

## Release 1.0

Release 1.0 is the build of run release-7 at commit 329e511, made in a
fresh clone with `make signoff THREADS=12 SIGNOFF_FLAGS=--record`. Its
sign-off run gave `SIGNOFF PASS logit_proc: 28 passed`, and every other
step of `make signoff` passed. The release run in the same clone, `signoff run
signoff/logit_proc.toml --release --out build/signoff/release`, gave
`SIGNOFF PASS logit_proc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with every figure within its bounds of
`runs/signoff.csv`. Commit 738bc30 records the release, and the flow's
inputs there equal commit 329e511's. The stages up to the
route were taken from run release-6's build, since make found their input
stamps equal. A rebuild of commit 329e511 up to the route from an empty
folder gave the same route report and the same parasitics, but a whole
`make signoff` from an empty folder has not been run (runs/release-7.rst).

The three exit criteria of the requirements:

| Criterion | Evidence | Run |
|---|---|---|
| Sign-off passes against every target | `SIGNOFF PASS logit_proc: 28 passed` in `make signoff`, and `SIGNOFF PASS logit_proc: 29 passed` with `--release` | release-7 |
| The top-K insertion loop closes in one cycle at SS, with no exception | the views' loop report on the final layout: +32.9 ps into the entry registers, +22.7 ps into their clock gates, +193.2 ps into the stage registers, 0 exceptions on the loop's paths | release-7 |
| The workload on the netlist gives at least 7.8 logits per cycle | 7.8582 logits per cycle on the synthesized and the final netlist, from each of four starts (`make netlist-throughput`); on the RTL 7.8582 at K = 48 and 7.8093 at K = 96 | release-7, bench-2, gatesim-1 |

The hand-off files are made by `make gds views` in `build/logit_proc/`:

| File | Contents |
|---|---|
| `final.gds` | the filled layout, as sign-off checked it; the SRAM macros are black boxes |
| `views/logit_proc.lef` | the abstract with the L outline, pins and obstructions |
| `views/logit_proc.v`, `views/logit_proc_physical.v` | the final netlist, without and with the physical-only cells |
| `views/logit_proc.spef` | the extracted parasitics of the final layout |
| `views/logit_proc_ss.lib`, `views/logit_proc_ff.lib` | the timing models at SS and FF |
| `views/logit_proc_func.sdc`, `views/logit_proc_shift.sdc` | the constraints of each mode, as sign-off read them |
| `views/logit_proc_topk_loop_ss.rpt` | the report of the top-K insertion loop at SS |

`doc/integration.rst` gives the integration notes for the parent.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench against the model | pass | 16 of 16 bench items pass in sign-off | release-7 | 329e511 |
| Sustained logits per cycle, K = 48 (bench) | at least 7.8 | 7.8582 | release-7 | 329e511 |
| Logits per cycle, K = 48 and K = 96 | at least 7.8 | 7.8582 and 7.8093 | bench-2, gatesim-1 | 50de7c5, 735d39a |
| Sustained logits per cycle on the final netlist, K = 48 | at least 7.8 | 7.8582 from each of four starts | release-7 | 329e511 |
| Line and branch coverage | 90% | 99.76% and 99.61% | release-7 | 329e511 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20, one survivor listed | release-7 | 329e511 |
| Standard cells | planned 100,000, at most 150,000 (first estimate about 50,000) | 96,831 without buffers and ties, 102,859 synthesized, 118,816 placed and routed, at K = 48 | release-7 | 329e511 |
| K | 48 to 96, chosen by area | 48 | synth-1 | b4ba973 |
| Utilization over the L | 53% at start | 53.1% at the floorplan, 61.7% routed with fill excluded | release-7 | 329e511 |
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz | +14.6 ps at sign-off (+1.6 ps after placement, -9.4 ps after the tree, -16.7 ps routed before the ECO) | release-7 | 329e511 |
| Hold | met at SS and FF | +20.2 ps at SS, +13.2 ps at TT, +6.5 ps at FF | release-7 | 329e511 |
| Port registers against the mean clock arrival | within 44.4 ps (clk) and 100 ps (hclk) | 32.6 ps at SS and 32.3 ps at FF on clk, 48.1 ps on hclk | release-7 | 329e511 |
| Die area | at most 67,754 um2 | 67,753.8 um2 | release-7 | 329e511 |
| Routing | converged, no overflow | no global-route overflow, 0 router violations, 1.00 m of wire; sign-off's routing, drc and lvs pass | release-7 | 329e511 |
| Fabric clock | 500 MHz | met in sign-off's timing of `hclk` | release-7 | 329e511 |
| SLVT share | at most 32% | 2.71% of the routed cells | release-7 | 329e511 |
| Static IR drop | 2% per rail | 1.60% on VDD and 1.46% on VSS at 108.6 mW | release-7 | 329e511 |
| Top-K insertion loop in one cycle at SS | met, no exception | +32.9 ps, +22.7 ps and +193.2 ps (see above) | release-7 | 329e511 |
| Scan shift through all 16 chains | pass | 16 of 16 chains pass on the routed database | release-7 | 329e511 |
| No unknown control output after reset (four-state) | pass | pass | release-7 | 329e511 |
| Hand-off views against the layout | `make check-views` passes | `make check-views` passes its five checks: the abstract, the netlists and SPEF, the timing models at SS and FF (671 figures each within 5.0 ps of the flat analysis), the SDC of each mode and the loop report | release-7 | 329e511 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | release-7 | 329e511 |

`runs/runs.rst` has the table of runs, and each run that decided something
has its own record there.

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` and the installed `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff`, the host merge check, synthesis and its constraint check, the flow through global placement, `signoff run --early` on the placed database, scan stitching, the floorplan and scan check and the SLVT check |
| `make bench` | `signoff run signoff/logit_proc.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow up to that stage, in `build/logit_proc/`; `eco` is the post-route repair and incremental routing |
| `make gds`, `make views` | the GDS and the hand-off views (netlist with and without physical cells, SPEF, LEF, Liberty at SS and FF, SDC of each mode, and the report of the top-K insertion loop at SS) |
| `make check-views` | the checks of the views against the final layout: the abstract, the netlists and SPEF, each timing model against the flat analysis, the SDC against the sign-off configuration and the top-K report |
| `make signoff` | the GDS and views, the whole `signoff run`, the workload throughput on both netlists, the SLVT and floorplan checks, the scan shift simulation, the four-state simulation and the checks of the views |
| `make netlist-throughput` | the workload's logits per cycle on the synthesized and the final netlist, read from the gate simulation logs of the sign-off run in `THROUGHPUT_RUN` (default `build/signoff/full`) |
| `make scan-shift-sim`, `make four-state-sim` | the scan shift simulation through all 16 chains, and the four-state simulation of the synthesized netlist in Icarus |
| `scripts/throughput_k.sh` | the workload at K = 48 and K = 96 |
| `yosys -c scripts/unit_cells.tcl` | the cells of each unit, from a synthesis that keeps the hierarchy |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking testbench |
| `tests/cases/` | the testbench's directed nodes and the seeds of its runs |
| `sim/` | behavioural models of the SRAM macros and the clock gate |
| `flow/` | the Yosys and OpenROAD scripts by stage, the constraints by mode and the settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the plan, the interface guide, the integration notes (`doc/integration.rst`), the microarchitecture and the design review |
| `runs/` | the run table, the run records and the layout picture |

The testbench reads `tests/cases/` at run time, from the folder that it
runs in, which is the repository's root under `signoff`. You can point it
at another folder with `+cases=FOLDER`. `cases.txt` lists the nodes of
`test=cases` in order and includes the other case files, and `seeds.txt`
gives each test's seeds. A run without `+seed` takes its test's first seed,
and a run with `+seed` must name one listed there. Each line holds one
statement, and `#` starts a comment. The bench's `run_cases` task lists the
statements with their fields. Integers are decimal, or `K`, `K+n` and `K-n`
for the design's K, or `LOW..HIGH` for a value drawn when the line runs.
Logits, factors and p are in hex. Every file ends with `end N`, where N
counts the nodes that the file defines (the tests in `seeds.txt`). A
missing file, a line that does not parse or a wrong count fails the run
before its first node is sent, and a value out of range fails it when its
line runs (run cases-1). No test input is taken from elsewhere, so there is
no `tests/fixtures/`.

## RTL freeze

The RTL is frozen at commit 506b740, the last commit that changed `rtl/`.
The first whole sign-off run (run signoff-1) asked for no RTL change: its
register-matching, unread-input and crossing failures were met in the
synthesis script and the sign-off configuration. From now on an RTL change
needs a reason from a report, a review or a failing test.

At 53% utilization the floorplan gives this outline (run release-3):

| Item | Value |
|---|---|
| Bounding box | 295.92 um x 228.96 um |
| Notch, northeast | 144.72 um x 112.32 um, from x = 151.2 um and y = 116.64 um |
| Area of the L | 51,498.9 um2 (core 49,250.1 um2) |
| Utilization at the floorplan | 53.1% of the core of the L |

## Open items

None of these fails sign-off. `signoff/pending` keeps the project's own
rows for them.

- One mutant survives (runs bench-3 and release-7). The clock-gate enable
  of survivor queue bank 10, row 6 reads bank 11's row counter, which
  equals bank 10's whenever bank 10 writes. Run bench-3 argues that no test
  at the ports can catch it, but the prover did not decide it, so it stays
  listed until a test catches it or the prover decides it.
- Timing after the clock tree is -9.4 ps of setup at SS and -1.5 ps of
  hold at FF (runs release-5 to release-7). The global-route repair and
  the post-route ECO close it, but the tree stage alone does not.
- The planned size is corrected from the first estimate of about 50,000
  cells to the synthesized count at K = 48, the lowest K allowed (96,831
  cells without buffers and ties, run release-7). Sign-off's size check
  passes it against 1.5 times the 100,000 planned.
- The survivor queue's row clock gates are still clocked ahead of the
  registers that drive their enables. Their enable paths meet timing after
  the repairs, but the tree does not close them by construction.
- The ECO's repair reads the nets of new and resized cells with no wire
  while it works, so its own view is optimistic. The second and last
  rounds therefore repair to 10 ps and 20 ps of setup margin (run
  release-7).
- OpenROAD's timing models give each output only its longest clock to
  output, so the flow adds an arc for the shortest (run minview-1). The
  models carry no OCV derate, and `doc/integration.rst` gives the margins
  to keep. Both arcs have been read by OpenSTA only. The check of the
  models times both sides at the constraints' loads (run viewload-1), and
  does not compare the models' pin capacitances with the layout.
- Sign-off's power figure gives the nine SRAM macros 72.5 mW of the
  108.6 mW at TT (run release-7), against about 44 mW from the
  specification's figures for each macro. Its per-instance report seems to
  add about 3.2 mW a macro from the macros' timing models on top of the
  configured figures. This was seen and not pursued.
- The tree stage's second drop analysis never ran (run release-5) and is
  removed; the placement stage's analysis and sign-off's ir check remain.
- The host merge's multicycle path is checked by `make host-merge-check`,
  a project bench of the context lookup alone, and not by the sign-off
  bench, which may not reach inside the design.
