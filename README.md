# Redshank-UTC

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer on a 777.6 MHz clock, packets and configuration from the SoC queue manager over a 64-bit AXI4-Stream, and the frame timing from the PHY, and it sends each upstream burst to the PHY at the 16-bit lane that the OLT granted: 48 bits a cycle at 49.7664 Gb/s in 50G-PON mode, or one beat in five with RS(248,216) parity and the burst scrambler in XGS-PON mode. It is one flat ASAP7 block, `redshank_utc`, at 1.0368 GHz, with ten SRAM macros.

The design is **not signed off**. It is at its trial netlist: the full RTL passes all ten testbench runs, also on its synthesized netlist from random starts, and the runs catch 27 of 30 drawn mutants. It synthesizes and places on the planned floorplan, and the back end (clock trees, routing, views) is being brought up. The open items are listed in `signoff/pending` and below.

![Placed layout](runs/placed.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0368 GHz (964.5 ps) at SS, 0.63 V, 100 C | +38.1 ps setup slack after placement, ideal clocks (estimate) | `make BUILD=build/trial place`, commit 49e4f64 |
| Downstream clock | 777.6 MHz (1286 ps), asynchronous | +510.9 ps setup slack after placement (estimate) | same run |
| Sustained 50G-PON throughput | at least 49,000 Mb/s | 49,767 Mb/s | `signoff run ... --only bench`, run `test=workload`, commit 8100573 |
| Bench runs | all pass | 10 of 10 | `signoff run ... --only lock,design,bench`, commit 8100573 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 20 of 20 | `signoff run signoff/redshank_utc.toml --only mutants,coverage -j 3 --out build/signoff/mutants`, commit 8100573 |
| Coverage over all runs | 90% of lines and of branches | 99.21% of lines, 98.52% of branches | same run |
| Gate simulation from three random starts and all ones | every run passes | 10 of 10 on the synthesized netlist, final netlist not built yet | `signoff run ... -D build=build/gs --only gatesim -j 3`, commit 8100573, runs/gate-simulation.rst |
| Read latency (request register to packer) | at most 6 cycles | 4 cycles by construction | packet buffer unit bench |
| Read-to-output latency (first read to first beat) | frozen at RTL freeze | 141 lanes (47 cycles) in 50G-PON mode and 183 lanes (305 cycles) in XGS-PON mode, for S at lane 0 of its beat | bench report lines, commits 0013312 and 8100573 |
| First beat against the computed start | frozen at RTL freeze | 0 beats, at the lane position of S in every burst | bench report lines, commits 0013312 and 8100573 |
| Cells | about 48,000 placed | 82,801 at synthesis (`LOOKAHEAD_DEPTH` 4, merged RTL of commit dc742c7), not placed yet; the earlier netlist of 108,705 cells gave 109,898 placed | runs/gate-simulation.rst, runs/synthesis-depth.rst, runs/placement-trial.rst |
| Utilization at the start | 53% | 53.0%; regions 47.7% to 51.5% after placement | same run |
| Outline | rectangle, 1.6:1 | core 250.13 x 156.60 um (1.597:1), die 254.45 x 160.92 um | same run |
| Reserved M7 tracks | a third | 4 bands, 33.4% of the die width, no block shape inside | `check_floorplan`, same run |
| SLVT share | at most 28% of cells | 18.7% at synthesis | `make BUILD=build/gs synth`, commit dc742c7 |
| Static IR drop | within 3% per rail | not measured yet | |
| Setup, hold, DRC, LVS, antennas | sign-off | not run yet | |

## Using the repository

You need the tools of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every check of the block and is the project's sign-off. The memory release's macro set is built from the installed platform by `make macros` (into build/macros, leaving out the withdrawn 256x256 shape).

The test command, which CI runs through `.ci/run`, is:

    bash .ci/run

It checks the reference model and the committed vectors, runs `signoff run signoff/redshank_utc.toml --only lock,design,bench`, then `signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants` (about four minutes), the four-state simulation (tests/xcheck/run.sh), the flow through placement (`make place`), `signoff run signoff/redshank_utc.toml --early build/redshank_utc/placed.odb`, and the floorplan check (`make check_floorplan`).

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis, cells per unit in build/redshank_utc/synth_cells.txt |
| `make floorplan`, `power`, `taps`, `scan`, `global_place`, `place` | the project's own OpenROAD stages, a database after each |
| `make check_floorplan` | utilization and density by region, keep-outs, pin sides, macro orientation, layers, M7 bands |
| `make stitch`, `cts`, `global_route`, `route`, `final`, `views` | the back end and the hand-off views (flow/backend.mk) |
| `make signoff` | the whole sign-off run |

`python3 tests/generate_cases.py` regenerates the testbench vectors from the reference model (model/redshank_model.py).

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking and derived sizes.
- doc/interface.rst: ports, registers, record formats and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: outline, pins, reserved M7 bands, timing at the ports, resets and test.
- runs/: the run table and a record of each deciding run.

## Open items

- Three drawn mutants survive. None can be reached from the ports within what the specification fixes, and the run record on bench, mutants and coverage gives the reason for each.
- One-beat packets offered back to back enter at about one every two cycles in a trial, since the ingress writes at most one descriptor every other cycle. The specification takes one beat a cycle but gives no bound on the descriptor write, so no run holds the block to a figure yet.
- The cell count at synthesis is about 1.7 times the planned 48,000 (runs/synthesis-depth.rst).
- `sts_tready` loads the status output registers without an input register of its own.
- Bursts made of packets of 64 bytes or less can fall behind the line in 50G-PON mode, because the next head descriptor is read only after the previous packet's last buffer read.
- Clock trees, routing, the full sign-off run, IR drop and the hand-off views are not done yet.
