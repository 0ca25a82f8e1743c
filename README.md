# Redshank-UTC

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer on a 777.6 MHz clock, packets and configuration from the SoC queue manager over a 64-bit AXI4-Stream, and the frame timing from the PHY, and it sends each upstream burst to the PHY at the 16-bit lane that the OLT granted: 48 bits a cycle at 49.7664 Gb/s in 50G-PON mode, or one beat in five with RS(248,216) parity and the burst scrambler in XGS-PON mode. It is one flat ASAP7 block, `redshank_utc`, at 1.0368 GHz, with ten SRAM macros.

**Release 1.1** (tag `v1.1`, commit 54ba4f2). One `make signoff THREADS=12` from a fresh clone with build/ empty, at that commit, gave **SIGNOFF PASS** on `redshank_utc` in 191 minutes: 29 checks passed, lock among them, and frozen, antenna, rebuilt, levels and faults had nothing to judge (runs/release-1.1.rst). Setup is met with +10.9 ps at SS and hold with +5.0 ps at FF. The project's clock report meets every target (`clk_main` skew 42.4 ps at FF and 62.5 ps at SS), the repair round ends with 0 violations of the router's own check, and every own check passes (scan shift, clock report, floorplan on the placed and final layout, views, four-state) except the listed design fault's run, which fails as it should. The layout is byte-identical to that of the closure run of commit dea8be5 (runs/closure-fresh-clone.rst), made with 10 threads.

Since release 1.0 (tag `v1.0`, runs/release-1.0.rst), the repair round gives a clock tree load whose wire takes more than 20 ps at FF a copy of its driver, runs twice, each pass after its own extraction, and runs each detailed routing attempt in a session of its own (runs/closure.rst). This removed release 1.0's `clk_main` skew miss at FF (54.1 ps) and its 77 router violations. The specification now fixes the descriptor write of a one-beat packet offered to a quiet ingress and the outcome of a main reset during a packet or a status record, and the bench covers both, so that sign-off's mutant check catches 28 of 30 (runs/bench-mutants.rst).

The listed design fault stays open: packets under 45 bytes in 50G-PON mode overrun their grant, and its run fails as it should (`signoff/pending`). The RTL is frozen (commit dc742c7, runs/rtl-freeze.rst).

![Final layout, cells coloured by unit (legend at the right), macros in dark grey, M7 bands framed in red](runs/placed.png)

## Targets and measured results

Every figure is from the release 1.1 run (fresh clone of 54ba4f2, runs/release-1.1.rst) unless the row names another source. Timing figures rest on the memories' typical views derated by 10%, so they are estimates.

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
| Sustained 50G-PON throughput | at least 49,000 Mb/s | 49,767 Mb/s | release run, bench run `test=workload` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20; the survivors 7 and 12 are proved to change no output (tests/mutants/prove.py, runs/bench-mutants.rst) | release run |
| Coverage over all runs | 90% of lines and of branches | passes | release run |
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

Each item is listed in `signoff/pending` where a check judges it.

- `short_packet_overrun`, a design fault and known limitation: in 50G-PON mode a run of packets shorter than 45 bytes falls behind the line, and the burst then carries zero lanes and runs past its grant with `phy_burst_en` high instead of sending idle XGEM fill (design review, row C8; doc/interface.rst, Packet rates). A 50G-PON burst of 120 packets of 44 bytes runs 1,652 beats against its grant of 1,604 (`make known_faults`, which fails on it). A burst of 64-byte packets keeps the line, with `FIGURE small_packet_fill_percent` at 100 in the `small_packets` run. The RTL is frozen.
- The layout of release 1.0 (tag `v1.0`) keeps its 77 violations of the router's own check and its `clk_main` skew of 54.1 ps at FF; the layout of release 1.1 has neither, and its views and the figures of doc/integration.rst are release 1.1's.
- Setup at SS is +10.9 ps in release 1.1 (and in the closure run, whose layout it repeats), +9.1 ps in release 1.0 and +2.6 ps in the working build of the two-pass round, whose detailed routing differed. The second pass's own routing is not extracted before the final stage, so what that routing costs is seen only there.
- Why the router finds no access point for the message queue's scan enable pin in the repair round is not settled; release 1.1's round met DRT-1231 there again and routed past it in a new session.
- The driver copies' threshold of 20 ps rests on few layouts: in release 1.1 two tree loads exceeded it before the round (22.4 and 23.8 ps) and none after, the largest left at 18.0 ps (`make clock_wires`), and 17.3 ps in the working build.
- The VDD peak of release 1.1 (2.55%, 17.9 mV) sits on a leaf buffer of the ingress parser's descriptor clock, and that of release 1.0 (2.76%) sat on a `clk_main` delay buffer; the chip's own drop adds to the block's.
- The cell count is about 1.7 times the planned 48,000 at synthesis (82,801), and 2 times in the final layout (95,002 in release 1.1) (runs/synthesis-depth.rst, doc/plan.rst).
- Sign-off's mutant check catches 28 of 30 drawn mutants. The two survivors, mutants 7 and 12, are proved to change no output (tests/mutants/prove.py). Mutant 5, which delays each descriptor write by one cycle, is caught since the specification fixed the descriptor write of a one-beat packet offered to a quiet ingress (runs/bench-mutants.rst, section Mutant 5 answered). Outside that case the descriptor write is still left open.
- One-beat packets enter at one every two cycles at most, as the specification now states, and the `small_packets` run holds the block to that within 20 cycles over 60 packets.
- A packet part-way into the ingress at a main reset is covered by the `resets` run from release 1.1 on, and a status record part-way out, with the model's reset offsets of a record's transfer, from the commits after it (runs/bench-mutants.rst, sections Main reset with a packet part-way in and Reset offsets of the model); the testbench finds an expected burst enable by its first line time alone, so a run must give bursts in later reset epochs first line times that earlier epochs did not reach.
- `sts_tready` loads the status output registers without an input register of its own.
- The scan shift simulation's Verilator build needs up to 35 GB at -O1, which stopped it twice on a loaded machine; it is built at -O0.

## Release 1.1

Release 1.1 is commit 54ba4f2, tag `v1.1`. Its record is runs/release-1.1.rst: one `make signoff THREADS=12` from a fresh clone with build/ empty, 191 minutes, 18.1 GB peak memory, SIGNOFF PASS with 29 checks, lock included, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.1-paths.txt, and the layout picture above is of its final layout (`make picture`). The hand-off views are those that its `make views` built and its `make check_views` passed, and doc/integration.rst gives their figures.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, the plan's clock skew and insertion targets at SS and FF, IR drop on both rails, power, LVS, DRC with a clean router check, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the short-packet fault and the other items of Open items above. The commits after 54ba4f2 change only the testbench, the reference model, the `resets` vectors and documents; sign-off's bench, mutant, coverage and gate simulation checks passed on them in runs of their own (runs/bench-mutants.rst).

## Release 1.0

Release 1.0 is commit 9d94ba9, tag `v1.0`. Its record is runs/release-1.0.rst: one `make signoff THREADS=8` from a fresh clone with build/ empty, 217 minutes, 20.1 GB peak memory, SIGNOFF PASS with 28 checks, and the project's own checks as above. The worst setup and hold path of each clock are in runs/release-1.0-paths.txt, and runs/placed.png at that tag is its final layout.

Closed: setup and hold at every corner and mode, signal and clock slew, port register skew, IR drop on both rails, power, LVS, equivalence, gate simulation, the bench, mutants and coverage, the views and their check, the floorplan, bands and scan. Open: the 77 router violations of the repair round, the `clk_main` skew target at FF, the short-packet fault, and the other items of Open items above.
