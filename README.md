# Leyland-LP logit processor

`logit_proc` is the speculative-decoding logit processor of an LLM inference
accelerator. For each draft-tree node it takes the LM-head engine's logits,
eight BF16 per cycle, scales them, keeps the K largest in a sorted list, sums
their exp2 weights and sends the verifier a list of candidate tokens with
FP32 probabilities, cut at top-p. It is built for ASAP7 as a flat macro at
1.125 GHz with nine SRAM macros, in the shape of an L whose missing
northeast quarter holds the verifier.

![Floorplan and power grid of logit_proc (runs place-2 and place-3)](runs/floorplan.png)

**Status: not signed off.** The RTL passes its testbench against the
reference model. The flow reaches global placement; detailed placement,
clock tree, routing and the whole sign-off run have not been done. The open
items are in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench against the model | pass | 12 of 12 runs pass | mutants-1 (repeat) | ce32007 |
| Sustained logits per cycle, K = 48 (bench) | at least 7.8 | 7.8482 | mutants-1 (repeat) | ce32007 |
| Logits per cycle, K = 48 and K = 96 | at least 7.8 | 7.8482 and 7.7993 (open) | throughput-1 | ce32007 |
| Line and branch coverage | 90% | passed (sign-off coverage check) | mutants-1 | ce32007 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85%, four survivors listed | mutants-1 | ce32007 |
| Standard cells | about 50,000 | 136,108 at K = 64, 132,541 at K = 48 (open) | synth-1, ci-1 | b4ba973 with K = 64, 7ef6baa |
| K | 48 to 96, nearest 50,000 cells | 48 | synth-1 | b4ba973 |
| Utilization over the L | 53% at start | 53.2% at the floorplan (K = 48) | ci-1 | 7ef6baa |
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz | +4.5 ps synthesized, no wires; -734.6 ps placed before setup repair (open) | synth-1, place-3 | b4ba973, 7ef6baa |
| Fabric clock | 500 MHz | not yet measured after placement | | |
| SLVT share | at most 32% | 0% after global placement | place-3 | 7ef6baa |
| Static IR drop | 2% per rail | not measured | | |
| Top-K insertion loop in one cycle at SS | met, no exception | not measured after placement | | |
| Sign-off | SIGNOFF PASS | not run | | |

`runs/runs.rst` has the table of runs, and each run that decided something
has its own record there.

## Using the repository

You need the tools of this machine: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` and the installed `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff`, synthesis and its constraint check, the flow through global placement, `signoff run --early` on the placed database, scan stitching, the floorplan and scan check and the SLVT check |
| `make bench` | `signoff run signoff/logit_proc.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/logit_proc/` |
| `scripts/throughput_k.sh` | the workload at K = 48 and K = 96 |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking testbench |
| `sim/` | behavioural models of the SRAM macros and the clock gate |
| `flow/` | the Yosys and OpenROAD scripts by stage, the constraints by mode and the settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the plan, the interface guide, the microarchitecture and the design review |
| `runs/` | the run table, the run records and the layout picture |

## Open items

- The design is 2.7 times the cell estimate (run synth-1). K is at 48,
  the nearest value, and the exp2 lanes, the survivor queue, the top-K list
  and the output stage must shrink.
- At K = 96 the workload gives 7.7993 logits per cycle, just below 7.8
  (run throughput-1).
- Four mutants survive the bench (run mutants-1) and need better tests.
- After placement the worst setup slack is -734.6 ps before repair (run
  place-3), far from the 5% of the period that the trial netlist aims at.
- Placement, clock tree, routing, the hand-off views and the whole sign-off
  run are still to come.
