# Redshank-UTC

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer on a 777.6 MHz clock, packets and configuration from the SoC queue manager over a 64-bit AXI4-Stream, and the frame timing from the PHY, and it sends each upstream burst to the PHY at the 16-bit lane that the OLT granted: 48 bits a cycle at 49.7664 Gb/s in 50G-PON mode, or one beat in five with RS(248,216) parity and the burst scrambler in XGS-PON mode. It is one flat ASAP7 block, `redshank_utc`, at 1.0368 GHz, with ten SRAM macros.

**Release 1.2 is in progress and not signed off.** Its RTL fixes release 1.1's short-packet fault: in 50G-PON mode the fragmenter keeps a read debt and sends idle XGEM fill for the read path's shortfall, so every burst ends on its grant for any packet size (doc/interface.rst, sections XGEM frames and Packet rates; doc/plan.rst, section Read path budget). The bench holds every run to the new rule, including the 120 packets of 44 bytes that overran before, and sign-off's bench, mutant (28 of 30), coverage, equivalence and gate simulation checks pass on it (runs/bench-mutants.rst, section Read debt; design review, section Read debt). The first rebuild of the layout failed sign-off, above all because the floorplan sized the outline again and moved the east pins; the floorplan now keeps release 1.1's outline, and the layout is being rebuilt (runs/layout-1.2-first.rst). Until a rebuild signs off, the views that chip integration holds are release 1.1's, whose RTL still carries the fault.

**Release 1.1** (commit 54ba4f2, tag `v1.1`) is the signed-off release. One `make signoff THREADS=12` from a fresh clone with build/ empty, at that commit, gave **SIGNOFF PASS** on `redshank_utc` in 191 minutes: 29 checks passed, lock among them, and frozen, antenna, rebuilt, levels and faults had nothing to judge (runs/release-1.1.rst). Setup is met with +10.9 ps at SS and hold with +5.0 ps at FF. The project's clock report meets every target (`clk_main` skew 42.4 ps at FF and 62.5 ps at SS), the repair round ends with 0 violations of the router's own check, and every own check passes (scan shift, clock report, floorplan on the placed and final layout, views, four-state) except the run of its listed design fault, which failed as it should. Another run of the same scripts from a plain clone on another machine gave +2.6 ps at SS and a layout other than release 1.1's.

Since release 1.0 (commit 9d94ba9, tag `v1.0`, runs/release-1.0.rst), the repair round gives a clock tree load whose wire takes more than 20 ps at FF a copy of its driver, runs twice, each pass after its own extraction, and runs each detailed routing attempt in a session of its own (runs/closure.rst). This removed release 1.0's `clk_main` skew miss at FF (54.1 ps) and its 77 router violations.

![Final layout of release 1.1, cells coloured by unit (legend at the right), macros in dark grey, M7 bands framed in red](runs/placed.png)

## Targets and measured results

Every figure is from the release 1.1 run (fresh clone of 54ba4f2, runs/release-1.1.rst) unless the row names another source. The rows for the bench come from the RTL and tests of release 1.2, which the release 1.1 layout does not carry. Timing figures rest on the memories' typical views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0368 GHz (964.5 ps), setup at SS, 0.63 V, 100 C | setup met in both modes at SS, TT and FF, +10.9 ps at SS (a clock gate enable in the ingress parser) | release run, `signoff` |
| Downstream clock | 777.6 MHz (1286 ps), asynchronous | setup met, +450.6 ps at SS in the final stage | release run |
| Hold at SS and FF, uncertainty 8 ps | no negative slack | +5.0 ps at FF, +24.1 ps at SS | release run |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 298.1 ps at SS against 320 ps | release run |
| Clock slew at registers | at most 60 ps at TT | 52.9 ps | release run |
| Port registers against the mean clock arrival | within 30 ps (the plan), 5% of the period (sign-off) | 19.5 ps at SS in the project's clock report; sign-off's port skew passes at every corner | release run |
| Clock skew and insertion (plan's targets) | `clk_main` skew 77 ps at SS, 50 ps at FF; insertion at most 400 ps at SS | 62.5 ps at SS, 42.4 ps at FF; insertion 289.3 to 351.8 ps at SS (release 1.0 missed at FF with 54.1 ps) | release run, `make clock_report` |
| Static IR drop, 1.2 mW per 256x64 and 0.8 mW per other macro | within 3% per rail | VDD 2.55% (17.9 mV), VSS 1.86% (13 mV) | release run, 61.9 mW on the sustained workload |
| DRC | no class of error beyond a stock block's | none on 77 of 384 windows; the router's own check clean after both passes of the repair round (release 1.0's round left 77) | release run |
| LVS, routing, grid, placement, macros | pass | pass | release run |
| Equivalence, structure, crossings | pass | pass | release run |
| Gate simulation from three random starts and all ones | every run passes | passes on the synthesized and the final netlist | release run |
| Bench runs | all pass | pass | release run |
| Sustained 50G-PON throughput | at least 49,000 Mb/s | 49,721 Mb/s with release 1.2's fill (49,767 in release 1.1) | sign-off's bench on commit d4a9a47, `test=workload` |
| Bursts of short packets | every burst ends on its grant, for any packet size | 120 packets of 44 bytes end on the grant with 23% idle fill, 1-byte packets with 80% (`FIGURE small_packet_fill_percent`, `smallest_packet_fill_percent`); release 1.1 overran by 48 beats | sign-off's bench on commit d4a9a47, `test=short_packets` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20; the survivors 7 and 12 are proved to change no output (tests/mutants/prove.py, runs/bench-mutants.rst) | release run, and sign-off on commit d4a9a47 |
| Coverage over all runs | 90% of lines and of branches | passes; 99.22% of lines and 98.66% of branches with release 1.2's runs | release run, and sign-off on commit d4a9a47 |
| Read latency (request register to packer) | at most 6 cycles | 4 cycles by construction | doc/plan.rst |
| Read-to-output latency (first read to first beat) | frozen at RTL freeze | 141 lanes (47 cycles) in 50G-PON mode and 183 lanes (305 cycles) in XGS-PON mode for a start at lane 0 of its beat, 138 and 180 at lanes 1 and 2; every burst of every run is held to them | release run, bench |
| First beat against the computed start | frozen at RTL freeze | at the start's lane in every burst | release run, bench |
| Cells | about 48,000 placed (first estimate, corrected by the first synthesis, doc/plan.rst) | 82,801 at synthesis, 95,002 in the final layout | release run |
| Outline | rectangle, 1.6:1, 53% starting utilization; die at most 35,734 um2 | core 233.71 x 145.80 um (1.603:1), die 238.03 x 150.12 um (35,733 um2), 53.0% | release run |
| Density by region | near 53% at placement, none above 70% | placed: west band 49.2%, channels 46.8% and 49.0%, east 49.4%; final: 54.7%, 56.6% and 58.5%, 55.6% | release run, `make check_floorplan`, `make check_final` |
| Reserved M7 tracks | a third | 4 bands, 33.34% of the die width, no block shape or routed wire inside | release run, `make check_final` |
| SLVT share | at most 28% of cells | 13.9% placed, 16.1% in the final layout | release run, `make check_final` |
| Scan | full scan, nine chains | 18,464 scan flops in eight `clk_main` chains and one `clk_ds` chain of 237; the shift simulation passes on every chain | release run, `make scan_test` |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order | built, and `make check_views` passes (model within 4.00 ps at SS against 6 ps of the layout) | release run, `make views`, `make check_views` |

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
| `make scan_test`, `make clock_report`, `make clock_wires` | the scan shift simulation on the final netlist; skew, insertion delay and port registers per clock and corner; and the wire delay at FF from each clock tree buffer to its tree loads, largest first (a report) |
| `make check_views` | port lists, pin edges, M7 bands and Liberty port timing of the views against the layout |
| `make picture` | the final layout picture by unit with a legend, build/redshank_utc/final_units.png (runs/placed.png is a copy); `python3 scripts/model_summary.py build/redshank_utc/views` prints the model table of the integration notes |
| `make mutant_proofs` | proofs of the surviving mutants |
| `make check_setup_margin` | the final layout's worst setup slack at SS against the plan's margin of 10 ps |
| `make signoff` | the whole sign-off run and the project's own checks |

`python3 tests/generate_cases.py` regenerates the testbench vectors from the reference model (model/redshank_model.py). `python3 scripts/layout_change.py START.def FINAL.def` counts the cells added, removed, resized and moved and the nets rerouted between two layouts.

## Documents

- doc/plan.rst: the plan, with the floorplan, clocking and derived sizes.
- doc/interface.rst: ports, registers, record formats and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: outline, pins, reserved M7 bands, timing at the ports, resets and test.
- handoff/: the abstract and pin list that chip integration holds since release 1.1, against which sign-off compares every layout.
- runs/: the run table and a record of each deciding run.

## Open items

Release 1.2's layout is open as a whole: its first rebuild failed sign-off, and the rebuild with the frozen outline has not finished (runs/layout-1.2-first.rst). Until it signs off, sign-off's rebuilt, goals and record checks judge the working build against release 1.1's hand-off, and signoff/pending lists nothing, since the short-packet fault is fixed in the RTL and no other check is waived.

- The first rebuild's misses besides the outline: four grant queue port registers on one `clk_ds` leaf reached a clock slew of 60.55 ps at TT (limit 60) and sat 30.5 ps after the `clk_ds` mean at FF at the tree stage (the plan's limit is 30); the VDD drop read 3.41% at a `clk_main` delay buffer, which the outline fault may explain; and two ingress parser pins reached 327.9 ps of slew, which the repair round's new 10% margin addresses. None is shown fixed yet, but the second rebuild's tree stage, with the frozen outline, meets every clock target and keeps those registers within 18.3 ps of the mean (runs/layout-1.2-first.rst, section Second rebuild, tree stage).
- Global routing gave different layouts in two runs of the same scripts at 7 and 8 threads (one more overflow iteration), which read +0.8 and +24.2 ps at SS after detailed routing. The plan's setup margin of 10 ps at SS rests on the 8.3 ps between release 1.1's two runs and may not hold; `make check_setup_margin` holds each run to it.
- The read debt is conservative: it ignores the LDPC gaps and the buffering ahead of the line, so runs of 45- to 56-byte packets, which release 1.1 sent without fill, now carry 0.5 to 3 idle words a packet (doc/interface.rst, Packet rates). Release 1.1's short-packet fault is fixed (design review, row C8).
- The frozen read-to-output figure assumes that the fragmenter has finished the burst before by the release and that no descriptor write meets the burst's first descriptor read. Otherwise the first read comes later, by one cycle behind a descriptor write and by up to 21 lanes in XGS-PON mode in a variant of the `short_packets` run; how late it can be is not bounded (design review, rows D12 and D13). The runs keep to both conditions.
- A command beat with a bad `ing_tkeep` is taken and dropped while an earlier command waits for room for its reply, where the specification has the ingress wait behind that command. No run shows it, because the testbench does not compare the timing of `ing_tready` (design review, row D14).
- The burst report's 14-bit frame count can overflow in XGS-PON mode on a grant of more than about 16,000 frames, and the specification says neither wrap nor saturate (design review, row D10).
- Four hand mutants of the read debt and of the command register survived the bench and were reasoned, not proved, to change no output (runs/bench-mutants.rst, section Read debt).
- The repair round's estimate for the nets that its repairs change uses `est::set_parasitics_src placement`, an internal OpenROAD command, in place of wire load models (EST-0027).
- The layout of release 1.0 (commit 9d94ba9) keeps its 77 violations of the router's own check and its `clk_main` skew of 54.1 ps at FF; releases 1.1 and 1.2 have neither.
- Why the router found no access point for the message queue's scan enable pin in the repair round of releases 1.0 and 1.1 is not settled; the padding of the moved cells, which the round had skipped for eleven clock buffers (STA-0349), was not the cause.
- `sts_tready` loads the status output registers without an input register of its own.
- One-beat packets enter at one every two cycles at most, and the `small_packets` run holds the block to that within 20 cycles over 60 packets.
- The testbench finds an expected burst enable by its first line time alone, so a run must give bursts in later reset epochs first line times that earlier epochs did not reach.
- The scan shift simulation's Verilator build needs up to 35 GB at -O1, which stopped it twice on a loaded machine; it is built at -O0.

## Release 1.1

Release 1.1 is commit 54ba4f2, tag `v1.1`. Its record is runs/release-1.1.rst: one `make signoff THREADS=12` from a fresh clone with build/ empty, 191 minutes, 18.1 GB peak memory, SIGNOFF PASS with 29 checks, lock included, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.1-paths.txt, and the layout picture above is of its final layout (`make picture`). The hand-off views are those that its `make views` built and its `make check_views` passed, and doc/integration.rst gives their figures.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the short-packet fault and the other items of Open items above. The commits after 54ba4f2 change only the testbench, the reference model, the `resets` vectors and documents; sign-off's bench, mutant, coverage and gate simulation checks passed on them in runs of their own (runs/bench-mutants.rst).

## Release 1.0

Release 1.0 is commit 9d94ba9, tag `v1.0`. Its record is runs/release-1.0.rst: one `make signoff THREADS=8` from a fresh clone with build/ empty, 217 minutes, 20.1 GB peak memory, SIGNOFF PASS with 28 checks, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.0-paths.txt, and runs/placed.png at that tag is its final layout.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, IR drop on both rails, power, LVS, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the 77 router violations of the repair round, the `clk_main` skew target at FF, the short-packet fault, and the other items of Open items above.
