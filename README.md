# Redshank-UTC

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer on a 777.6 MHz clock, packets and configuration from the SoC queue manager over a 64-bit AXI4-Stream, and the frame timing from the PHY, and it sends each upstream burst to the PHY at the 16-bit lane that the OLT granted: 48 bits a cycle at 49.7664 Gb/s in 50G-PON mode, or one beat in five with RS(248,216) parity and the burst scrambler in XGS-PON mode. It is one flat ASAP7 block, `redshank_utc`, at 1.0368 GHz, with ten SRAM macros.

**Release 1.3.1** (commit 70388d8) has release 1.3's RTL with a new clock tree stage: each macro clock pin is driven through a pair of buffers whose long wire is a trunk net on M5 and M6, and the tree branches that the builder clocks early get a delay buffer (doc/plan.rst, Clock trees). It meets the plan's `clk_main` skew targets, which release 1.3 missed, and clocks every macro ahead of its registers. In a fresh clone with build/ empty and the locked limits beside it, one `make signoff THREADS=14` built every stage and gave SIGNOFF PASS with 30 checks, lock and record included, with +20.8 ps of setup at SS and +4.4 ps of hold at FF (runs/release-1.3.1.rst). Every own check passed, the clock report with `clk_main` skew of 70.4 ps at SS and 49.0 ps at FF, and `make signoff` exited with status 0 after 3:50:14. Hold at FF is under the 5 ps that the plan leaves for the chip (Open items).

**Release 1.3** (commit bb535c6) fixed five faults of release 1.2.1 that were seen at the ports (doc/design_review.rst, section Faults seen at the ports): a grant too small for its burst held its staging entry and counted as the burst before, a record that fell due inside the staging pipeline was released a beat late, a LINE_TIME preset past staged starts sent bursts outside their grants (such writes are now refused while the block holds an allocation), a packet of 16,381 to 16,383 bytes added nothing to the DBRu, and a bad command beat or a packet passed a command that waited for room for its reply. Its layout was built again from the new netlist with release 1.1's outline, pins and straps, and signed off with 29 checks, but its run had no locked limits beside the clone, its record check read a record renewed beside it, and its layout missed the plan's `clk_main` skew targets (runs/release-1.3.rst).

**Release 1.2.1** (commit f953e91) had release 1.2's RTL with hold repaired to 8 ps. One `make signoff THREADS=14` from a fresh clone gave **SIGNOFF PASS** with 30 checks in 154 minutes (runs/release-1.2.1.rst).

**Release 1.2** (commit 8dab6f0, runs/release-1.2.rst) fixed release 1.1's short-packet fault: in 50G-PON mode the fragmenter keeps a read debt and sends idle XGEM fill for the read path's shortfall, so every burst ends on its grant for any packet size (doc/interface.rst, sections XGEM frames and Packet rates; doc/plan.rst, section Read path budget). Its layout was built again from the new netlist with release 1.1's outline, pins and straps. It signed off with +29.3 ps of setup at SS and +3.9 ps of hold at FF, in three invocations of one clone.

**Release 1.1** (commit 54ba4f2, tag `v1.1`, runs/release-1.1.rst) signed off with +10.9 ps of setup at SS and +5.0 ps of hold at FF, and carries the short-packet fault. Another run of its scripts on another machine gave +2.6 ps at SS and a layout other than release 1.1's.

Since release 1.0 (commit 9d94ba9, tag `v1.0`, runs/release-1.0.rst), the repair round gives a clock tree load whose wire takes more than 20 ps at FF a copy of its driver, runs twice, each pass after its own extraction, and runs each detailed routing attempt in a session of its own (runs/closure.rst). This removed release 1.0's `clk_main` skew miss at FF (54.1 ps) and its 77 router violations.

![Final layout of release 1.3.1, cells coloured by unit (legend at the right), macros in dark grey, M7 bands framed in red](runs/placed.png)

## Targets and measured results

Every figure is from the release 1.3.1 run (fresh clone, runs/release-1.3.1.rst) unless the row names another source. Timing figures rest on the memories' typical views derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.0368 GHz (964.5 ps), setup at SS, 0.63 V, 100 C | setup met in both modes at SS, TT and FF, +20.8 ps at SS (a clock gate enable in the ingress parser), +225.6 ps at TT, +292.5 ps at FF | release run, `signoff` |
| Setup margin at SS | at least 10 ps (doc/plan.rst) | +20.8 ps | release run, `make check_setup_margin` |
| Downstream clock | 777.6 MHz (1286 ps), asynchronous | setup met, +439.0 ps at SS | release run |
| Hold at SS and FF, uncertainty 8 ps | no negative slack | +4.4 ps at FF (into a packet buffer macro's write data; under the plan's 5 ps for chip-level timing, Open items), +14.0 ps at TT, +26.0 ps at SS | release run |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 236.5 ps at SS against 320 ps | release run |
| Clock slew at registers | at most 60 ps at TT | 44.6 ps | release run |
| Port registers against the mean clock arrival | within 30 ps (the plan), 5% of the period (sign-off) | 19.0 ps at SS in the project's clock report; sign-off's port skew at most 20.1 ps at SS against 48.2 ps | release run |
| Clock skew and insertion (plan's targets) | `clk_main` skew 77 ps at SS, 50 ps at FF; insertion at most 400 ps at SS | `clk_main` skew 70.4 ps at SS and 49.0 ps at FF, insertion 303.4 to 373.8 ps at SS; `clk_ds` skew 22.4 and 13.7 ps; every macro clock 5.7 to 54.4 ps ahead of the register mean at SS | release run, final stage's clock report and `make clock_report` |
| Static IR drop, 1.2 mW per 256x64 and 0.8 mW per other macro | within 3% per rail | VDD 1.92% (13.5 mV), VSS 1.86% (13 mV) | release run, 62.1 mW on the sustained workload |
| DRC | no class of error beyond a stock block's | none on 77 of 384 windows; the router's own check clean after both passes of the repair round, each in its first attempt | release run |
| LVS, routing, grid, placement, macros | pass | pass | release run |
| Hand-off contract | release 1.1's abstract and pin list | equal, byte for byte (sign-off's `rebuilt`) | release run |
| Equivalence, structure, crossings | pass | pass | release run |
| Gate simulation from three random starts and all ones | every run passes | passes on the synthesized and the final netlist, 24 of 24 | release run |
| Bench runs | all pass | 12 of 12, with the sections of the five faults in `errors`, `wrap`, `frames` and `config` | release run |
| Sustained 50G-PON throughput | at least 49,000 Mb/s | 49,721 Mb/s with the read debt's fill (49,767 in release 1.1) | release run, `test=workload` |
| Bursts of short packets | every burst ends on its grant, for any packet size | 120 packets of 44 bytes end on the grant with 23% idle fill, 1-byte packets with 80% (`FIGURE small_packet_fill_percent`, `smallest_packet_fill_percent`); release 1.1 overran by 48 beats | release run, `test=short_packets` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20; the survivors 7 and 12 are proved to change no output (tests/mutants/prove.py, runs/bench-mutants.rst), and so are the four hand mutants of the read debt and the command register that the bench did not catch | release run; the mutant proofs passed 8 of 8 in the release run (`make mutant_proofs`) |
| Coverage over all runs | 90% of lines and of branches | 99.22% of lines and 98.65% of branches | release run |
| Read latency (request register to packer) | at most 6 cycles | 4 cycles by construction | doc/plan.rst |
| Read-to-output latency (first read to first beat) | frozen at RTL freeze | 141 lanes (47 cycles) in 50G-PON mode and 183 lanes (305 cycles) in XGS-PON mode for a start at lane 0 of its beat, 138 and 180 at lanes 1 and 2; every burst of every run is held to them | release run, bench |
| First beat against the computed start | frozen at RTL freeze | at the start's lane in every burst | release run, bench |
| Cells | about 48,000 placed (first estimate, corrected by the first synthesis, doc/plan.rst) | 83,355 at synthesis (sign-off's count), 94,616 in the final layout | release run |
| Outline | rectangle, 1.6:1, 53% starting utilization; die at most 35,734 um2 | core 233.71 x 145.80 um (1.603:1), die 238.03 x 150.12 um (35,733 um2), 53.1% | release run |
| Density by region | near 53% at placement, none above 70% | placed: west band 48.8%, channels 47.8% and 48.8%, east 49.8%; final: 54.0%, 56.4% and 57.5%, 55.8% | release run, `make check_floorplan`, `make check_final` |
| Reserved M7 tracks | a third | 4 bands, 33.34% of the die width, no block shape or routed wire inside | release run, `make check_final` |
| SLVT share | at most 28% of cells | 14.3% placed, 16.7% in the final layout | release run, `make check_floorplan`, `make check_final` |
| Scan | full scan, nine chains | 18,476 scan flops in nine chains, eight of `clk_main` (seven of 2,280 and one of 2,279) and one of 237 in `clk_ds`; the shift simulation passes on every chain | release run, `make scan_test` |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order | built, and `make check_views` passes (model within 1.41 ps at SS against 6 ps of the layout; margins 34.1 of 40 ps for setup and 57.1 of 65 ps for hold at SS) | release run, `make views`, `make check_views` |

## Using the repository

You need the tools of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`, which judges every check of the block and is the project's sign-off. The memory release's macro set is built from the installed platform by `make macros` (into build/macros, leaving out the withdrawn 256x256 shape).

The test command, which CI runs through `.ci/run`, is:

    bash .ci/run

It checks the reference model and the committed vectors, runs `signoff run signoff/redshank_utc.toml --only lock,design,bench`, then `signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants` (about four minutes), the mutant proofs (`make mutant_proofs`, about five minutes, most of it the equivalence proof of the whole block), the four-state simulation (tests/xcheck/run.sh), the flow through placement (`make place`), `signoff run signoff/redshank_utc.toml --early build/redshank_utc/placed.odb`, and the floorplan check (`make check_floorplan`).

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

Sign-off lists nothing as pending (there is no signoff/pending). These are the open items of release 1.3.1:

- Hold at FF is +4.4 ps in sign-off and in the flow's final stage, under the 5 ps that the plan leaves for timing at the chip level (doc/plan.rst, Clock trees). Sign-off passes (no negative slack). The repair round's second pass repaired hold to 8 ps on its estimate of the changed nets, and its own routing left 4.4 ps at the write data of the upper lane 1 macro (runs/release-1.3.1.rst). Release 1.3 kept +6.7 ps.
- The skew at FF widened from 43.1 ps at the tree stage to 49.0 ps in the final layout, against the target of 50 ps and more than the 5 ps that the tree stage's window leaves for the routed wires.
- The repair round reads the port budgets with the slow and the fast corner loaded in one session, where sign-off times one corner at a time, so it sees input port paths at FF 1.3 ps better than sign-off does (runs/release-1.2.1.rst). In release 1.3.1 sign-off and the flow's final stage both read +4.4 ps of hold at FF, at a macro input. Reading the budgets in a one-corner session for the hold repair at FF waits for a later layout.
- The setup margin of 10 ps at SS rests on the 8.3 ps between release 1.1's two runs. The first rebuild of release 1.2 saw 23.4 ps between two runs; the incremental global route's rip-up of nets through congested gcells was one cause, and it is removed. Release 1.2's runs at 7 and 8 threads and release 1.2.1's at 14 threads on this machine then gave the same figures up to detailed routing, but no run on another machine was made (doc/plan.rst).
- The read debt is conservative: it ignores the LDPC gaps and the buffering ahead of the line, so runs of 45- to 56-byte packets, which release 1.1 sent without fill, now carry 0.5 to 3 idle words a packet (doc/interface.rst, Packet rates). Release 1.1's short-packet fault is fixed (design review, row C8).
- The frozen read-to-output figure assumes that the fragmenter has finished the burst before by the release and that no descriptor write meets the burst's first descriptor read. Otherwise the first read comes later, by one cycle behind a descriptor write and by up to 21 lanes in XGS-PON mode in a variant of the `short_packets` run; how late it can be is not bounded (design review, rows D12 and D13). The runs keep to both conditions.
- The repair round's estimate for the nets that its repairs change uses `est::set_parasitics_src placement`, an internal OpenROAD command, in place of wire load models (EST-0027).
- The layout of release 1.0 (commit 9d94ba9) keeps its 77 violations of the router's own check and its `clk_main` skew of 54.1 ps at FF; releases 1.1, 1.2, 1.2.1 and 1.3.1 have neither. Release 1.3's layout (commit bb535c6) keeps its `clk_main` skew misses of 77.3 ps at SS and 54.1 ps at FF and its lower lane 2 macro clocked 100.4 ps after the register mean (runs/release-1.3.rst).
- Why the router found no access point for a pin in the repair round of releases 1.0, 1.1 and 1.3 (the message queue's scan enable in 1.0 and 1.1; a scheduler D pin and a grant queue scan input in 1.3) is not settled, and release 1.3.1 met none; the padding of the moved cells, which the round had skipped for eleven clock buffers (STA-0349), was not the cause.
- `sts_tready` loads the status output registers without an input register of its own.
- rtl/fragmenter.sv declares `read_debt` and `fetch_load` on one line, against the rule of one statement per line. Releases 1.3 and 1.3.1 take on only the faults of their records, so the line stays as it is.
- One-beat packets enter at one every two cycles at most, and the `small_packets` run holds the block to that within 20 cycles over 60 packets.
- The testbench finds expected beats, burst enables and the burst of each burst report by their epoch and line time (Test vectors, section Expectation). The `resets` and `wrap` runs hold it to a later epoch's burst at a line time that the earlier epoch reached after its own last beat, and to the report of a 50G-PON burst that leaves after an XGS-PON burst of a later epoch began at the same first line time. No run has beats or a burst enable in the PHY pipeline when a preset or a mode change takes effect, because the block refuses both writes until the last burst enable has ended at the port. A burst enable still open when its epoch ends at the port fails, and the generator refuses one. A burst report that leaves before its burst's first beat is judged at that beat. The block posts every report after its burst, so no run has an early report, and that path was shown only with a testbench copy that sees the PHY port 200 cycles late (Bench, mutants and coverage, section Burst enables across epochs and early reports).
- The scan shift simulation's Verilator build needs up to 35 GB at -O1, which stopped it twice on a loaded machine; it is built at -O0.

## Release 1.3.1

Release 1.3.1 is commit 70388d8. Its record is runs/release-1.3.1.rst: one `make signoff THREADS=14` from a fresh clone with build/ empty and the locked limits beside it, SIGNOFF PASS with 30 checks, lock, rebuilt and record included, every own check passing and exit status 0, in 3:50:14 at 18.5 GB peak memory. The record check compared the layout with release 1.3's record, as committed at 70388d8, and the wire length came nearest to its 2% (1.9% less). After the invocation, `signoff run --record` on the release build (SIGNOFF PASS with 29 checks) renewed runs/signoff.csv with release 1.3.1's figures. The worst setup and hold path of each clock are in runs/release-1.3.1-paths.txt, and runs/placed.png is its final layout (`make picture`).

It has release 1.3's RTL, constraints and floorplan and changes only the clock tree stage. The layout was built again from synthesis rather than patched into release 1.3's database, since every later stage depends on the tree; the flow repeats exactly, and synthesis, placement and the tree stage gave the trial's figures. Against release 1.2.1's final layout it adds 13,783 cells, removes 13,553, resizes 32,588, moves 80,794 and reroutes 81,258 nets (`scripts/layout_change.py`), a re-implementation from release 1.3's netlist. Against release 1.3's final layout it adds 4,818 cells, removes 6,700, resizes 58, moves 3,083 and reroutes 60,056 nets. No ECO script or metal patch of an earlier layout is in the tree.

Closed: the five faults of release 1.3's record, setup and hold at every corner and mode, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, every macro clocked ahead of its registers, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the hand-off contract, the floorplan, bands and scan, and a release record from one invocation with the locked limits compared. Open: the items of Open items above, hold at FF under the plan's 5 ps among them.

## Release 1.3

Release 1.3 is commit bb535c6. Its record is runs/release-1.3.rst: one `make signoff THREADS=14` from a fresh clone with build/ empty gave SIGNOFF PASS with 29 checks, with no locked limits beside the clone (lock not compared) and a record check that read a runs/signoff.csv renewed beside it by `signoff run --record`. Setup was met with +21.0 ps at SS and hold with +6.7 ps at FF. `make clock_report` missed the `clk_main` skew targets (77.3 ps at SS, 54.1 ps at FF), so the release did not meet every own check. Its layout was built again from synthesis, since the RTL changes reach five units and two of the paths that set the setup margin.

## Release 1.2.1

Release 1.2.1 is commit f953e91. Its record is runs/release-1.2.1.rst: one `make signoff THREADS=14` from a fresh clone with build/ empty, 154 minutes, 18.2 GB peak memory, SIGNOFF PASS with 30 checks, lock, rebuilt and record included, every own check passing and exit status 0. The worst setup and hold path of each clock are in runs/release-1.2.1-paths.txt, and runs/placed.png at commit 07da5c9 is its final layout (`make picture`). The hand-off views were those that its `make views` built and its `make check_views` passed; doc/integration.rst gives their figures and what changed from release 1.2.

It has release 1.2's RTL and flow but for the repair round's hold margin of 8 ps. Against release 1.2's final layout it adds 104 cells and removes 2 (hold buffers), moves 11 and reroutes 153 nets (`scripts/layout_change.py`).

Closed: setup and hold at every corner and mode, hold at FF above the plan's 5 ps, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the hand-off contract, the floorplan, bands and scan, and a release record from one invocation. Open: the items of Open items above.

## Release 1.2

Release 1.2 is commit 8dab6f0. Its record is runs/release-1.2.rst: in one fresh clone with build/ empty, `make signoff THREADS=7` at commit cbfc7f8 built synthesis to detailed routing and stopped in the repair round (GRT-0232); `make views THREADS=7` at commit 2244b9a, which fixed that stop, built the repair round, the final database and the views; and `make signoff THREADS=7` at 8dab6f0, which changes only runs/signoff.csv and documents against 2244b9a, rebuilt no stage and gave SIGNOFF PASS with 30 checks, lock, rebuilt and record included, and every own check passing. The worst setup and hold path of each clock are in runs/release-1.2-paths.txt.

The layout was built again from the new netlist rather than patched into release 1.1's database, because the flow fixes of this release reach back to the tree stage (runs/layout-1.2-first.rst).

Closed: the short-packet fault, setup and hold at every corner and mode, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the hand-off contract, the floorplan, bands and scan. Open: the items of Open items above.

## Release 1.1

Release 1.1 is commit 54ba4f2, tag `v1.1`. Its record is runs/release-1.1.rst: one `make signoff THREADS=12` from a fresh clone with build/ empty, 191 minutes, 18.1 GB peak memory, SIGNOFF PASS with 29 checks, lock included, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.1-paths.txt. Its hand-off views were those that its `make views` built and its `make check_views` passed; its abstract and pin list are kept in handoff/.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the short-packet fault and the other items of Open items above. The commits after 54ba4f2 change only the testbench, the reference model, the `resets` vectors and documents; sign-off's bench, mutant, coverage and gate simulation checks passed on them in runs of their own (runs/bench-mutants.rst).

## Release 1.0

Release 1.0 is commit 9d94ba9, tag `v1.0`. Its record is runs/release-1.0.rst: one `make signoff THREADS=8` from a fresh clone with build/ empty, 217 minutes, 20.1 GB peak memory, SIGNOFF PASS with 28 checks, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.0-paths.txt, and runs/placed.png at that tag is its final layout.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, IR drop on both rails, power, LVS, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the 77 router violations of the repair round, the `clk_main` skew target at FF, the short-packet fault, and the other items of Open items above.
