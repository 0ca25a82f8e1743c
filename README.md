# Redshank-UTC

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer on a 777.6 MHz clock, packets and configuration from the SoC queue manager over a 64-bit AXI4-Stream, and the frame timing from the PHY, and it sends each upstream burst to the PHY at the 16-bit lane that the OLT granted: 48 bits a cycle at 49.7664 Gb/s in 50G-PON mode, or one beat in five with RS(248,216) parity and the burst scrambler in XGS-PON mode. It is one flat ASAP7 block, `redshank_utc`, at 1.0368 GHz, with ten SRAM macros.

The design is **not signed off**. The RTL is frozen (commit dc742c7, runs/rtl-freeze.rst). After the closure changes of runs/closure.rst the routed layout passes setup, hold, DRC, LVS and IR drop in sign-off, and misses clock slew at the grant port registers (76.8 ps against 60 ps), signal slew on one scan net at SS, the record of the frozen run's figures, and the plan's 50 ps clock skew target at FF (54.5 ps). The repair round that moves the grant leaf buffer and buffers the scan net has run, but its layout has not been signed off. One design fault is open: a run of packets under 45 bytes in 50G-PON mode overruns its grant (tests/faults/run.sh). Every miss is listed in `signoff/pending` with its figure and cause.

![Final layout, cells coloured by unit, macros in grey, M7 bands framed in red](runs/placed.png)

## Targets and measured results

Timing figures rest on the memories' typical views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0368 GHz (964.5 ps), setup at SS, 0.63 V, 100 C | setup met in both modes at SS, TT and FF (+3.1 ps at SS) | whole `signoff run` of the routed layout of commit 9cca72f (runs/closure.rst) |
| Downstream clock | 777.6 MHz (1286 ps), asynchronous | setup met | same run |
| Hold at SS and FF, uncertainty 8 ps | no negative slack | +2.3 ps at FF, +22.6 ps at SS | same run |
| Slew, capacitance, fanout | Liberty and SDC limits | 6 pins on one scan net over the 320 ps slew limit at SS, worst 435.5 ps (miss) | same run |
| Clock slew at registers | at most 60 ps at TT | 76.8 ps, 24 of 18,465 clock pins over (miss) | same run |
| Port registers against the mean clock arrival | within 30 ps | sign-off passes at every corner; the project's clock report gives 29.5 ps at SS | same run, scripts/clock_report.tcl in the final stage |
| Clock skew and insertion (plan's targets) | `clk_main` skew 77 ps at SS, 50 ps at FF | 73.6 ps at SS, 54.5 ps at FF (miss) | same run, scripts/clock_report.tcl |
| Static IR drop, 1.2 mW per 256x64 and 0.8 mW per other macro | within 3% per rail | VDD 2.76%, VSS 1.86% | same run, 61.9 mW on the sustained workload |
| DRC | no class of error beyond a stock block's | none | same run |
| LVS, routing, grid, placement, macros | pass | pass | same run |
| Equivalence, structure, crossings | pass | pass | same run |
| Gate simulation from three random starts and all ones | every run passes | 10 of 10 on the synthesized and the final netlist | same run |
| Bench runs | all pass | 10 of 10 | same run |
| Sustained 50G-PON throughput | at least 49,000 Mb/s | 49,767 Mb/s | same run, run `test=workload` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | passes (27 of 30 on commit 8100573, runs/bench-mutants.rst) | same run |
| Coverage over all runs | 90% of lines and of branches | passes (99.21% of lines, 98.52% of branches on commit 8100573) | same run |
| Read latency (request register to packer) | at most 6 cycles | 4 cycles by construction | doc/plan.rst |
| Read-to-output latency (first read to first beat) | frozen at RTL freeze | 141 lanes (47 cycles) in 50G-PON mode and 183 lanes (305 cycles) in XGS-PON mode, for a start at lane 0 of its beat | bench report lines, commit dc742c7 |
| First beat against the computed start | frozen at RTL freeze | 0 beats, at the start's lane, in every burst | same runs |
| Cells | about 48,000 placed (first estimate, corrected by the first synthesis, doc/plan.rst) | 82,801 at synthesis, 94,824 in the routed layout | `make synth`, same run |
| Outline | rectangle, 1.6:1, 53% starting utilization | core 233.71 x 145.80 um (1.603:1), die 238.03 x 150.12 um, 53.0% | `make floorplan`, runs/rtl-freeze.rst |
| Density by region | near 53% at placement, none above 70% | after placement: west band 49.2%, channels 46.8% and 49.0%, east 49.4%; final layout: 54.8%, 63.3% and 64.1%, 56.1% | `make check_floorplan`, `make check_final` |
| Reserved M7 tracks | a third | 4 bands, 33.34% of the die width, no block shape or routed wire inside | `make check_final` on the final layout |
| SLVT share | at most 28% of cells | 18.7% at synthesis, 12.3% in the final layout | `make synth`, `make check_final` |
| Scan | full scan, nine chains | 18,464 scan flops in eight `clk_main` chains of 2,278 or 2,279 and one `clk_ds` chain of 237; the shift simulation passes on every chain | tests/scan/run.sh on the final netlist |

## Using the repository

You need the tools of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every check of the block and is the project's sign-off. The memory release's macro set is built from the installed platform by `make macros` (into build/macros, leaving out the withdrawn 256x256 shape).

The test command, which CI runs through `.ci/run`, is:

    bash .ci/run

It checks the reference model and the committed vectors, runs `signoff run signoff/redshank_utc.toml --only lock,design,bench`, then `signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants` (about four minutes), the four-state simulation (tests/xcheck/run.sh), the flow through placement (`make place`), `signoff run signoff/redshank_utc.toml --early build/redshank_utc/placed.odb`, and the floorplan check (`make check_floorplan`).

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis, cells per unit in build/redshank_utc/synth_cells.txt |
| `make floorplan`, `power`, `taps`, `scan`, `global_place`, `place` | the project's own OpenROAD stages, a database after each |
| `make check_floorplan`, `make check_final` | utilization and density by region, SLVT share, keep-outs, pin sides, macro orientation, layers, M7 bands, scan flops, on the placed and on the final layout |
| `make stitch`, `cts`, `global_route`, `route`, `eco`, `final` | scan chains, clock trees, routing, the repair round and the final database, DEF and GDS (flow/backend.mk) |
| `make views` | hand-off views in build/redshank_utc/views: netlist, abstract LEF, SPEF and Liberty timing model for each corner, SDC for each mode, pin order |
| `make scan_test`, `make clock_report` | the scan shift simulation on the final netlist, and skew, insertion delay and port registers per clock and corner |
| `make check_views` | port lists, pin edges, M7 bands and Liberty port timing of the views against the layout |
| `make mutant_proofs`, `make known_faults` | proofs of the surviving mutants, and the listed design fault's failing run |
| `make signoff` | the whole sign-off run and the project's own checks |

`python3 tests/generate_cases.py` regenerates the testbench vectors from the reference model (model/redshank_model.py).

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking and derived sizes.
- doc/interface.rst: ports, registers, record formats and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: outline, pins, reserved M7 bands, timing at the ports, resets and test.
- runs/: the run table and a record of each deciding run.

## Open items

- The misses of the whole sign-off run above, listed in `signoff/pending`. The repair round (flow/eco.tcl) that answers the hold, slew, clock slew and M6.W.3 misses ran on the frozen layout but its detailed routing stopped on a pin without an access point (DRT-1231) with 147 violations left; the retry added for that case has not run yet (runs/signoff-frozen.rst).
- VDD drops 3.76% under the bump map taken for the chip, which gives VDD five columns of bumps on this die and VSS six. A denser M8 and M9 grid, or the chip's own bump map, is the next step.
- The cell count is about 1.7 times the planned 48,000 at synthesis, and 2 times after the back end (runs/synthesis-depth.rst).
- Of the three drawn mutants that survive, two are proved to change no output (tests/mutants/prove.py). The third, mutant 5, delays each descriptor write by one cycle, which no port check can see while the specification leaves that delay open (runs/bench-mutants.rst).
- One-beat packets enter at one every two cycles at most, as the specification now states, and the `small_packets` run holds the block to that within 20 cycles over 60 packets. The descriptor write itself has no bound in the specification, which leaves mutant 5 alive (runs/bench-mutants.rst).
- `sts_tready` loads the status output registers without an input register of its own.
- Known limitation: in 50G-PON mode a run of packets shorter than 45 bytes falls behind the line, and the burst then carries zero lanes and overruns its grant instead of idle XGEM fill (doc/interface.rst, Packet rates). A burst of 64-byte packets keeps the line, with `FIGURE small_packet_fill_percent` at 100 in the `small_packets` run.
- The scan shift simulation's Verilator build needs up to 35 GB at -O1, which stopped it twice on a loaded machine; it is built at -O0.
