# fosston-ocm

fosston-ocm is the DOCSIS 3.1 OFDM downstream demapper and bonding resequencer of a cable modem SoC.
For both OFDM channels it turns equalized subcarriers into 4-bit max-log LLRs (16- to 4096-QAM, with the
profile of each codeword read from bit-loading tables), packs whole codewords into ping-pong buffers for
the LDPC decoder, finds the MAC frames in the decoded payload and releases their descriptors in sequence
order for 16 bonded flows. The SC-QAM packet bus crosses the block through two register stages. The block
is one flat level, `ocm`, in ASAP7 at 1.0 GHz, with 13 SRAM macros, full scan, memory BIST and an IEEE
1149.1 TAP. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![layout](runs/ocm_layout.png)

The routed design of release 1.0 (the same layout since run r07), supply grid and fill hidden: tables west,
codeword buffers along the north edge, reorder RAM east.

## Releases

| release | commit | contents | release run | verdict |
|---|---|---|---|---|
| 1.0 | 38d5654 | the block, level `ocm` | r14 | SIGNOFF PASS |
| 1.1 | 9064423 | event counters clear on a read, as an ECO on release 1.0's routed database, level `ocm_eco1` | r17 | SIGNOFF PASS, `frozen` passing |
| 2.0 | 534a4c7 | two demapper lanes per channel on its own outline, level `ocm_lanes2` (RTL frozen at d5f3994) | r28 | SIGNOFF PASS at `ocm_lanes2`, `ocm` and `ocm_eco1` (`frozen` passing); the own checks of `ocm_eco1` not recorded |

Release 1.0 is commit 38d5654. From a clean clone of it, with an empty HOME and an empty build folder,
`make ci` passed and `make release` rebuilt synthesis and layout (the final DEF byte for byte that of
r08 and r10), ran the whole sign-off under the release bars, which ended in SIGNOFF PASS, and passed every
own check with its bad case and the hand-off set (run record r14).

Release 1.1 is commit 9064423. Its one change is design review item R22: the 17 event counters clear on a
read, a write to them is ignored, and `ID` reads 0x4F434D02 (interface, "APB"). The RTL and testbench of
release 1.0 stay as they are, and the change is kept as two patches in `eco/`, which make applies to a copy
in `build/ocm_eco1/src/`. From a clean clone with an empty HOME and an empty build folder, `make ci` passed
and `make eco_release` rebuilt release 1.0's routed database (final DEF sha256 6fb15f69f87f..., as in r14),
ran the ECO on it and the whole sign-off of `signoff/ocm_eco1.toml` under the release bars, which ended in
SIGNOFF PASS with `frozen` judged and passing, and then every own check with its bad case and the hand-off
set (run record r17). The ECO's development is run record r16.

The ECO copies the new fan-in cones of the 274 changed register inputs into the routed database, removes the
gates left without a load, places the new cells with every other cell locked, repairs and routes only the
changed nets. The base has no spare cells, so it is an all-layer ECO, and no placed cell of release 1.0
moves or changes its master.

| ECO figure | goal | release 1.1 |
|---|---|---|
| cells added | at most 1,650 | 1,280 (1,222 cone cells and 85 repair cells, less 27 cone cells that repair removed) |
| cells removed | at most 1,035 | 1,035 |
| cells resized | 0 | 0 |
| cells moved | 0 | 0 |
| nets rerouted | at most 4,500 | 2,969 (1,833 with changed pins, the rest rewired by the router around them) |

![ECO cells](runs/ocm_eco1_cells.png)

The ECO's 1,280 cells on the die of release 1.1, every other standard cell and all wires hidden. Most lie
in one cluster just east of the table field, near the counters that they drive.

Release 2.0 is the two-lane derivative, release 1.1 with two demapper lanes per channel, the planned
configuration: each channel takes a beat of two subcarriers every cycle, 4,000 subcarriers per 1,000 cycles for both.
Its RTL is release 1.1's with one more patch, `eco/lanes2_rtl.patch` (`LANES` = 2, `ID` = 0x4F434D12, and a symbol's
`none` descriptor leaves with the symbol's first beat, which removed 16 ingress stall cycles from the workload), frozen
at commit d5f3994. It is synthesized by the same script and laid out by release 1.0's stage scripts at level
`ocm_lanes2`, with its own settings in `flow/ocm_lanes2.tcl`, on its own outline: core 313.47 x 208.98 um, die
316.71 x 211.14 um (66,870 um2, the locked outline goal is at most 66,900) at 52.95% starting utilization (run record
r19). Pins keep release 1.0's edges, layers, depth and order, each moved to a track of its layer. What changes for the
chip between releases 1.1 and 2.0 is tabled in [doc/integration.rst](doc/integration.rst), "Release 2.0, the two-lane
derivative".

Release 2.0 is commit 534a4c7. In a clean clone with an empty HOME and an empty build folder, `make ci` passed (at
1188c22, the clone then fast-forwarded to 534a4c7, which adds the route stage's setting and the recorded figures), and
`make LEVEL=ocm_lanes2 release` rebuilt the derivative from synthesis to GDS (final DEF the same as the working
build's run r26, sha256 d781c147f08b...), ran its whole sign-off under the release bars, which ended in SIGNOFF PASS
with the outline goal locked, and passed every own check with its bad case, the lockstep of the surviving mutants and
the hand-off set (run record r28). In the same clone `make LEVEL=ocm release` then ended in SIGNOFF PASS with every own
check passing (27 minutes), and `make LEVEL=ocm_eco1 release` reached SIGNOFF PASS with `frozen` passing, while its own
checks were still running when the record was written. `make release` over every level was not run as one call.

![two-lane derivative](runs/ocm_lanes2_layout.png)

The routed derivative (run r26), drawn as the picture at the top with the supply grid and fill hidden: release 1.0's
macro arrangement on a die 1.3% wider and taller.

The layout scripts that the derivative shares with releases 1.0 and 1.1 leave their final DEFs as they were. Rebuilt
after the last change to a shared script, in the clean clone of release run r28 at commit 534a4c7, they gave

    6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2  build/ocm/final.def
    a7c30ce054fe3dc56f49b850020e22093380fdedf844f91588c0e87113db45f7  build/ocm_eco1/final.def

## Targets and results

Figures of release 1.0 come from its release run r14 on commit 38d5654 (RTL frozen at 27673b8), those of
release 1.1 from its release run r17 on commit 9064423, each with the project's own checks in the same run,
unless a row names another run. Runs are listed in [runs/runs.rst](runs/runs.rst).

The last column is release 2.0, the two-lane derivative, from its release run r28 on commit 534a4c7 (RTL frozen at
d5f3994), whose figures equal those of run r26 in the working build on the same final DEF (sha256 d781c147f08b...);
DRC over several draws is run r27.

| target | specification | release 1.0 | release 1.1 | release 2.0 |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup and hold met in func, capture, bist; 250 MHz in shift | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +38.1 ps, worst hold +5.3 ps, no failing end point; by mode and corner in run record r11 | met in every mode and corner; worst setup +38.3 ps, worst hold +4.4 ps, no failing end point; by mode in run record r17 | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +48.5 ps, worst hold +9.3 ps, no failing end point; by mode and corner in run record r28 |
| APB and TAP clocks | 250 MHz and 50 MHz, asynchronous | met; crossings bounded and listed by scheme | met; crossings as in 1.0 | met; crossings as in 1.0, the pclk chain's last flop listed by its unit |
| uncertainty | 30 ps setup, 10 ps hold | in the constraints of all four modes | the same constraints | the same constraints |
| port budgets | 400 / 450 / 500 / 550 ps, APB and TAP half their period | at the mean clock arrival; port registers within 18.1 ps of the mean | the same constraints, met | the same constraints, met; port registers within 17.3 ps of the mean |
| scan chains | 16, lengths within 2% | 16 chains of 1,020 or 1,021 (0.10%), every chain shifts on the final netlist | the same chains, every chain shifts on the ECO's final netlist | 16 chains of 1,075 or 1,076 (0.09%), every chain shifts on the final netlist |
| outline | 3:2, long edges north and south, 53% starting utilization; die at most 65,200 um2 | core 309.4 x 206.3 um, die 312.7 x 208.4 um (65,171 um2), 52.95%; 55.38% final | the same outline (frozen); 55.42% final | core 313.47 x 208.98 um, die 316.71 x 211.14 um (66,870 um2, goal at most 66,900), 52.95%; 55.63% final |
| pin sides | equalizer west, LDPC and pass-through out north, pass-through in south, rest east | all 1,354 signal pins on their edges (CI target check) | the same pins (frozen); hand-off LEF identical to 1.0's in size, pins and blockages | release 1.0's sides, layers and order, each pin on a track (CI target check) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (cell pins on M1); mesh on M8 and M9, fed from the M1/M2 rails through M7 straps | the same | the same |
| SLVT share | at most 32% of cells | 3.79% | 4.01% | 3.74% |
| static IR, full load | under 3% per rail at 1.25 times (2.4% at 1.0 times) | 1.88% VDD, 1.50% VSS at 1.0 times (estimate: SRAM views typical only) | 1.88% VDD, 1.50% VSS (estimate) | 1.84% VDD, 1.76% VSS at 1.0 times, 97.8 mW (estimate) |
| static IR, scan shift | under 3% per rail at 1.25 times | 0.81% VDD, 0.96% VSS (own check, 75.3 mW at 1.25 times) | 0.81% VDD, 0.96% VSS (75.4 mW) | 0.76% VDD, 0.87% VSS (77.3 mW) |
| clock trees | | clk 296 ps insertion, 31.1 ps register skew; pclk 195 ps, 4.0 ps; tck 128 ps, 0.9 ps (own check); SRAM clock pins about 62 ps before the registers (flow report, r07) | the same trees (frozen); clk 296 ps, 31.1 ps; pclk 196 ps, 4.1 ps; tck 129 ps, 0.9 ps | clk 315 ps insertion, 33.7 ps register skew (own check) |
| throughput | at least 1,980 subcarriers per 1,000 cycles, 990 per mille of the lanes | 2,000 and 1,000 (the bench counts the lanes from the design's peak rate) | 2,000 and 1,000 | 4,000 and 1,000 against 3,960 and 990; 0 ingress stall cycles against 0 |
| DRC | no class of error beyond a stock block's | none in the judged classes; 369 of the die's 672 windows judged over nine draws (54.9%) (r14, r13, r15) | none in the judged classes; ten draws judged 33 of the 35 windows that hold new cells and 95.7% of the rerouted wire, two windows stay open (r17, r18) | none in the judged classes; 382 of the die's 704 windows judged over nine draws (54.3%) (r26, r27) |
| LVS, routing, antennas | clean | clean (the kit has no antenna rules) | clean | clean |
| cells | about 52,000 (estimate) | 63,502 at synthesis, 77,165 routed | 63,372 at synthesis of the patched copy, 77,410 routed | 69,906 at synthesis, 85,654 routed |
| power at full load, typical corner | | 96.7 mW with the SRAMs' fixed 42 mW added to their views (estimate) | 96.7 mW (estimate) | 97.8 mW at the two-lane rate (estimate) |

The DEF has 1,356 pins: the 1,354 signal pins of the specification and the abstract, and the two supply
pins VDD and VSS, whose shapes are the M9 straps. The target check holds only the signal pins to their edges.

## Status

Release 1.0, closed: the block is **signed off** at the level `ocm`. The release run r14 ended in SIGNOFF
PASS under the release bars, the locked limits with the outline goal included, and the project's own checks
passed on the same build, each also seen to fail on its bad input: scan shift through all 16 chains, BIST
naming a seeded fault, the four-state reset check, SLVT share, start and final utilization, clock insertion
and skew per clock, static IR in scan shift at 1.25 times, and the hand-off set read back (views against the
netlist's ports, each mode's SDC against its own constraints, the chain report against the netlist). Open
in release 1.0 is design review item R22, the counters that lose events between a read and the clearing
write, which release 1.1 fixes.

Release 1.1, closed: the ECO is **signed off** at the level `ocm_eco1`. The release run r17 ended in SIGNOFF
PASS under the release bars with the same locked limits, `frozen` passing against release 1.0's routed
database and the ECO goals met. The own checks passed on the ECO's final netlist and layout, each with its
bad case, as for 1.0, and so did the ECO's own: the base is release 1.0's DEF, the final netlist's cones of
the changed inputs are proved equal to those of the patched RTL's netlist (and the base's are not), the
patched testbench fails on release 1.0's RTL as listed, and the hand-off LEF is release 1.0's. The patched
testbench shows the defect on release 1.0 (nine of the twelve runs fail on the counter sums, the FIFO drops
or `ID`) and passes on 1.1. There is no pending item in either release.

Release 2.0, closed at its own level: the derivative is **signed off** at the level `ocm_lanes2`. The release run
r28 ended in SIGNOFF PASS under the release bars. The derivative's whole sign-off passed under the locked limits, the outline goal included
(66,870 um2 against at most 66,900), and every own check passed on its final netlist and layout with its bad case
failing: scan shift through all 16 chains, BIST on the final netlist naming a seeded macro and address, the
four-state reset check, SLVT share, start and final utilization, clock insertion and skew per clock, static IR in scan
shift at 1.25 times, the hand-off set read back, and the lockstep of its two surviving mutants (runs r26 and r28).
Closure took four fixes, each at its cause (run record r22): pins moved onto their tracks in release 1.0's order,
port buffers held through repair, the scan enable tree's slews repaired before routing, and the crossing entry for
the pclk chain's last flop. No violation was left for an ECO on the routed database. There is no pending item.
Open in release 2.0: `make release` over all three levels in one call has not been run; at commit 534a4c7 all three
levels reached SIGNOFF PASS in separate calls, and the own checks of `ocm_eco1` there are not recorded (run record r28).

Known limits, which stay open in releases 1.0, 1.1 and 2.0 unless noted:

* Power, IR and the timing models' SRAM arcs rest on the fakeram views, which are typical only, so they are
  estimates.
* The DRC check judges a draw of windows: nine draws covered 54.9% of release 1.0's die (runs r13 and r15).
  For release 1.1 ten draws judged 33 of the 35 windows that hold new cells (run r18). Two windows with three
  new cells each stay unjudged: x 97.7 to 107.5 um, y 69.5 to 79.4 um, and x 107.5 to 117.2 um, y 89.3 to
  99.3 um (tiles 10,7 and 11,9 of the 32 x 21 grid, from the lower-left corner). For release 2.0 nine draws judged 382 of the
  704 windows (54.3%); the 322 never judged lie mostly in the east quarter and the top rows (run r27).
* The equivalence of 357 of 52,422 compare points (360 in release 1.1, 124 of 54,794 in release 2.0) rests on random
  simulation.
* The odd-order label map is not checked against the constellation mapping of the DOCSIS 3.1 Physical Layer
  Specification.
* Two mutants (16 and 22) survive and are argued equivalent in zero-delay simulation (run record r09). In
  release 1.1 the kill of mutant 21 (flow 3's timer restart) rests on the cycle alignment of the reseq run's
  timed events with the gap-timer tick, and the same fault on flow 5 survives the patched testbench. The
  patched testbench checks a read in the cycle of an event on one counter only, and writes on two (run
  record r16, with its other limits). On release 2.0 the same two survive (numbered 15 and 22 there) and ran in
  lockstep with the true RTL over every bench run and a 4,000-frame stress case with no output differing
  (`make lanes2_lockstep`, run record r22). The lockstep has no delays and two states, so mutant 15's load at the
  falling edge is left to timing analysis.
* Release 2.0's stress case sends a frame on one flow every eight cycles. At one every four the resequencer's input
  FIFO fills and drops a frame, as specified (`FIFO_DROP`), which the model does not follow.
* `make signoff` and `make release` over every level were not run as one call. At release 2.0's commit the levels
  `ocm_lanes2` and `ocm` passed their release calls in one clone, and `ocm_eco1` its sign-off, its own checks there
  not recorded (run record r28).
* The BIST run time (2,566 cycles) was measured on the RTL with a probe outside the committed testbench.
* Release 1.0 has no spare cells, so any later functional change is an all-layer ECO (run record r16).
* Releases 1.0 and 1.1 have no ingress stall figure: their bench prints only the throughput figures, which a stall at
  every profile switch can pass (design review item D3). Their ingress also keeps a symbol's `none` descriptor at the
  head of the FIFO until the next symbol's first beat discards it, which cost the two-lane copy a cycle at each such
  symbol (item D4). Their workload runs give 2,000 and 1,000 all the same.

RTL freeze: release 1.0's RTL is frozen at commit 27673b8 and stays so. Release 1.1's one RTL change is the
patch `eco/read_clear_rtl.patch`, for design review item R22.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test and release 1.0's placement, then three branches side by side. For release
1.0: the sign-off command's lock, design, testbench, coverage and mutation checks, the floorplan and scan target check
(and its failure on a turned macro), the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed design's constraints and taps. For release 1.1: the early sign-off on the patched copy's
synthesized netlist, which judges no taps, and the copy's lock, design and testbench checks. For the derivative: its
synthesis and placement, the target check with pin order (and its failures on a turned macro and on two exchanged
pins), the equivalence proof of its placed netlist against its patched copy, the early sign-off on its placed DEF, and
its lock, design, testbench, coverage, mutation, placement and goal checks, the placement check measuring the die on
the placed DEF so that the outline goal is judged with the throughput and stall goals. CI leaves out everything after
placement: clock trees, routing, the whole sign-off runs, the own checks on final netlists, the ECO's layout and
mutation check, the lockstep of the surviving mutants, and the project's own bench runs in the team's simulator
(`make bench-sim`, `make LEVEL=ocm_lanes2 lanes2_bench lanes2_stall_case`). From a clean clone of commit 1188c22 with an empty HOME it
took 15.3 minutes (920 s, "15 passed, 0 failed") on the 15 cores of the build machine, which a layout and a sign-off
run shared at the time (run record r28).

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/ocm/synth/ocm.v` |
| `make place` | floorplan, power grid, scan replacement, global placement, chain stitching, detail placement |
| `make layout` | clock trees, timing repair, global and detailed routing, fill, final netlist and parasitics, merged GDS |
| `make signoff` | every level: release 1.0's layout first, then the three levels side by side, each to its whole sign-off, every own check with its bad case and its hand-off set; fails when any level fails. The whole sign-off runs wait for each other (they take most of the memory) |
| `make release` | the same under the release bars, where nothing may stand open |
| `make LEVEL=NAME signoff`, `release` | one level: `ocm`, `ocm_eco1` or `ocm_lanes2` |
| `SIGNOFF_JOBS=N` | bounds the parallel tools of a whole sign-off run (8 used in the release runs beside other work) |
| `make bench` | the twelve testbench runs in Verilator (release 1.0's locked runner) |
| `make bench-sim` | the same runs built by the team's simulator (tools/) |
| `make bench_lanes2` | the workload run on a copy of release 1.0's RTL with two demapper lanes per channel |
| `make scan_shift bist_netlist reset_xcheck` | own netlist checks: every chain shifts, BIST on the netlist, four-state reset |
| `make slvt_share final_utilization clock_skew` | own layout checks: SLVT share, start and final utilization, clock insertion and skew |
| `make shift_ir` | own static IR check in scan shift at 1.25 times, on the shift simulation's activity |
| `make layout_picture` | the pictures in `runs/` of the placed and the routed design |
| `make handoff` | the hand-off set in `build/ocm/handoff/`: database and DEF, GDS, LEF, Liberty at SS and FF, SPEF, netlists, SDC and timing reports per mode and corner, IR reports with drop maps, chain report |
| `make model` | the Murphi models of the resequencer (Debian package rumur; not run in CI) |
| `make eco` | release 1.0's layout, then release 1.1's ECO on it in `build/ocm_eco1/`, and the cone proofs |
| `make eco_signoff` | the same, then the whole sign-off of `signoff/ocm_eco1.toml`, every own check and the hand-off set of the ECO |
| `make eco_release` | the same under the release bars |
| `make LEVEL=ocm_eco1 TARGET` | any own check, `handoff` or `layout_picture` on the ECO's build |
| `make LEVEL=ocm_lanes2 lanes2_synth` | the derivative's patched copy in `build/ocm_lanes2/src/` and its synthesis |
| `make LEVEL=ocm_lanes2 place`, `layout`, `check_targets`, `early`, `lanes2_equivalence` | the derivative's layout stages and checks, as for release 1.0, and the proof of its placed netlist |
| `make LEVEL=ocm_lanes2 TARGET` | any own check, `handoff` or `layout_picture` on the derivative's build; the hand-off set goes to `build/ocm_lanes2/handoff/` |
| `make lanes2_lockstep lanes2_lockstep_bad` | the two surviving mutants beside the derivative's true RTL over every bench run and a stress case, and a killed mutant that must differ |
| `make LEVEL=ocm_lanes2 lanes2_bench lanes2_stall_case` | every testbench run on the derivative, and the stall case that its stall figure must catch |

Every result rebuilds from the committed files with `make signoff`, which builds all three levels; `make
LEVEL=NAME signoff` builds one. `build/` may be a link to a
scratch folder that outlives the checkout. Synthesis and each layout stage are redone when the content of
their sources changes, not their dates (a stamp of checksums per stage), so a new checkout over a kept build
folder starts nothing. `make -n` cannot show this and lists every stage.

The project needs the tools of its machine: the sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Which tool runs each
step, with versions, is in [tools/README.rst](tools/README.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; top `ocm` |
| `tb/` | testbench of release 1.0, run list, SRAM and clock-gate simulation models |
| `eco/` | the changes of release 1.1 and of the two-lane derivative to the RTL and the testbench, as patches for `patch -p1` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | own checks on the final netlist and layout (scan shift, BIST, four-state reset, SLVT, utilization, clocks, shift IR), bad cases in `tests/cases/` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `bist` |
| `flow/` | layout scripts on OpenROAD commands, one per stage, the ECO stages of release 1.1 (`eco_*`), and the derivative's make include and settings (`lanes2.mk`, `ocm_lanes2.tcl`) |
| `tools/` | everything that names a specific synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations (`ocm`, `ocm_eco1`, `ocm_lanes2`), locked limits, the bump feed points of each outline and the ECO's removed gates |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, the layout pictures, and the script that counts the DRC windows judged |
