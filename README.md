# Leyland-LP logit processor

`logit_proc` is the speculative-decoding logit processor of an LLM inference
accelerator. For each draft-tree node it takes the LM-head engine's logits,
eight BF16 per cycle, scales them, keeps the K largest in a sorted list, sums
their exp2 weights and sends the verifier a list of candidate tokens with
FP32 probabilities, cut at top-p. It is built for ASAP7 as a flat macro at
1.125 GHz with nine SRAM macros, in the shape of an L whose missing
northeast quarter holds the verifier.

![Routed layout of logit_proc before the ECO stage (run release-5)](runs/routed.png)

**Status: not signed off.** The RTL passes its testbench against the
reference model at K = 48, and K = 96 meets the throughput as well. The RTL
is frozen at commit 506b740 (see below). In run release-6 the post-route
ECO moved the clock branches of the west-edge port registers earlier and
ran two more rounds on extracted parasitics. Sign-off's clocks,
electrical and hold checks then passed, and setup at SS is the one design
miss left, -12.7 ps on 5 endpoints (runs release-6 and eco-1). That run's
second invocation failed drc and lvs on a stale GDS, a fault of the
Makefile described in the run record. The release run has not been made.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench against the model | pass | 12 of 12 runs pass | bench-3 | de0a8e5 |
| Sustained logits per cycle, K = 48 (bench) | at least 7.8 | 7.8582 | bench-2, bench-3 | 50de7c5, de0a8e5 |
| Logits per cycle, K = 48 and K = 96 | at least 7.8 | 7.8582 and 7.8093 | bench-2, gatesim-1 | 50de7c5, 735d39a |
| Sustained logits per cycle on the final netlist, K = 48 | at least 7.8 | 7.8582 from each of four starts, on the release-5 layout | release-5 | d6a0d52 |
| Line and branch coverage | 90% | 99.76% and 99.61% on the frozen RTL | cases-1 | 3472b0b |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20, one survivor listed | bench-3, release-4 | de0a8e5, 2592db1 |
| Standard cells | planned 100,000, at most 150,000 (first estimate about 50,000) | 96,831 without buffers and ties, 102,859 in all, at K = 48 | release-4 | 2592db1 |
| K | 48 to 96, chosen by area | 48 | synth-1 | b4ba973 |
| Utilization over the L | 53% at start | 53.1% at the floorplan, 57.9% after placement, 61.6% routed with fill excluded | release-5 | d6a0d52 |
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz | +1.6 ps after placement, -9.4 ps after the tree, -16.7 ps routed, -0.25 ps at sign-off after the ECO on one endpoint (open) | release-5 | d6a0d52 |
| Hold | met at SS and FF | +17.5 ps at SS, -13.4 ps at FF on five scan links and -0.02 ps at TT at sign-off (open) | release-5 | d6a0d52 |
| Die area | at most 67,754 um2 | 67,753.8 um2 | release-5 | d6a0d52 |
| Routing | converged, no overflow | no global-route overflow, 0 router violations, 1.00 m of wire; sign-off's routing, drc and lvs pass | release-5 | d6a0d52 |
| Fabric clock | 500 MHz | no failing endpoint after placement | place-7 | 506b740 |
| SLVT share | at most 32% | 2.58% of the routed cells | release-5 | d6a0d52 |
| Static IR drop | 2% per rail | 1.58% on VDD and 1.44% on VSS at 108.1 mW | release-5 | d6a0d52 |
| Top-K insertion loop in one cycle at SS | met, no exception | +32.7 ps into the entry registers, +14.8 ps into their clock gates, +194.3 ps into the stage registers, no exception on the loop, by the loop report of the views work (commit dfc81a7) run on the release-5 layout | release-5 | d6a0d52 |
| Scan shift through all 16 chains | pass | 16 of 16 chains pass on the routed database in `make signoff` | release-5 | d6a0d52 |
| No unknown control output after reset (four-state) | pass | pass in `make signoff` | release-5 | d6a0d52 |
| Hand-off views against the layout | `make check-views` passes | abstract, netlists, SPEF, constraints and loop report pass on the release-5 layout; the timing models, with an arc for the shortest clock to output, pass `make check-timing-views` at SS and FF within 0.8 ps on that layout at the constraints' output loads; `make check-views` not run whole | release-5, minview-1, viewload-1 | d6a0d52, 2f08e52, 95dc1b2 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN from a clean checkout: 25 passed, routing, drc, lvs and ir among them; slack, clocks and electrical open (open) | release-5 | d6a0d52 |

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

- Setup at SS misses by 12.7 ps on 5 endpoints from
  `u_context_lookup.stage_beat` to `u_context_lookup.ancestor_enable`
  (run release-6). The lift of the ingress clock branches moved the
  capture registers earlier and loaded the launch branch. The ECO's repair
  reads the nets of resized cells with no wire while it works, so its own
  view is optimistic. Lifting only the port registers, not their whole
  branch, is the next step.
- The Makefile gives `final.def` as a side output of `final.odb`, so a
  rerun of the finish stage in an existing build does not stream the GDS
  again (run release-6, second invocation). A build from an empty folder is
  not affected.
- Run release-6's port registers of `clk` pass with 0.4 ps to spare at FF.
- The survivor queue's row clock gates are still clocked ahead of the
  registers that drive their enables. Their enable paths meet timing after
  the repairs, but the tree does not close them by construction.
- The views work (checks of the abstract, the netlists, the timing models,
  the constraints and the loop report) came after run release-5's build,
  and its checks were run on that layout in a copy of its build, not in a
  whole `make signoff`. OpenROAD's timing models give each output only its
  longest clock to output, so the flow adds an arc for the shortest (run
  minview-1). The models carry no OCV derate, and `doc/integration.rst`
  gives the margins to keep. Both arcs have been read by OpenSTA only.
- The timing models up to run viewload-1 counted each output's load twice
  and gave every input the constraints' load as pin capacitance. The model
  constraints now carry no load, and the check of the models times both
  sides at the constraints' loads (run viewload-1). The check does not
  compare the models' pin capacitances with the layout.
- The tree stage's second drop analysis never ran (run release-5) and is
  removed; the placement stage's analysis and sign-off's ir check remain.
- The host merge's multicycle path is checked by `make host-merge-check`,
  a project bench of the context lookup alone, and not by the sign-off
  bench, which may not reach inside the design.
- One mutant survives (runs bench-3 and release-4). Run bench-3 argues
  that no test at the ports can catch it, but the prover did not decide
  it, so it stays listed in `signoff/pending` until a test catches it or
  the prover decides it.
