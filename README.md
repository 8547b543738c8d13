# fosston-ocm

fosston-ocm is the DOCSIS 3.1 OFDM downstream demapper and bonding resequencer of a cable modem SoC. For both OFDM
channels it turns equalized subcarriers (16- to 4096-QAM, each codeword's profile read from bit-loading tables) into
4-bit max-log LLRs, packs whole codewords into ping-pong buffers for the LDPC decoder, finds the MAC frames in the
decoded payload and releases their descriptors in sequence order for 16 bonded flows. The SC-QAM packet bus crosses the
block through two register stages. The block is one flat level, `ocm`, in ASAP7 at 1.0 GHz, with 13 SRAM macros, full
scan, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/ocm_layout.png" alt="routed layout of release 1.0" width="320">

Release 1.0 as routed (the same layout since run r07), with the supply grid and fill hidden.

## Targets and results

Each column holds the figures of its release run, own checks included, unless a row names another run. Release 1.0 is
run r14 on commit 38d5654 (RTL frozen at 27673b8), release 1.1 run r17 on commit 9064423, and release 2.0 run r28 on
commit 534a4c7 (RTL frozen at d5f3994). Release 2.0's figures equal those of run r26 in the working build on the same
final DEF (sha256 d781c147f08b...), and its DRC over several draws is run r27. Release 2.1 is not released yet: its
column holds the working build's run r37, release 2.1 laid out again at commit f30e6d7 with the mends of design review
items S10 to S17, S19 and S20 (final DEF sha256 2b671f83e017...). Its whole sign-off with `--record` at commit a4bd93f,
on the same layout, ended in SIGNOFF PASS, 28 checks, with every own check passing.

| target | specification | release 1.0 | release 1.1 | release 2.0 | release 2.1 |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup and hold met in func, capture, bist; 250 MHz in shift | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +38.1 ps, worst hold +5.3 ps, no failing end point; by mode and corner in run record r11 | met in every mode and corner; worst setup +38.3 ps, worst hold +4.4 ps, no failing end point; by mode in run record r17 | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +48.5 ps, worst hold +9.3 ps, no failing end point; by mode and corner in run record r28 | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +37.5 ps, worst hold +9.1 ps, no failing end point (run r37) |
| APB and TAP clocks | 250 MHz and 50 MHz, asynchronous | met; crossings bounded and listed by scheme | met; crossings as in 1.0 | met; crossings as in 1.0, the pclk chain's last flop listed by its unit | met; crossings as in 2.0, but the BIST mask passes synchronizers (scheme synchroniser) and the BIST results are qualified by the synchronized done |
| uncertainty | 30 ps setup, 10 ps hold | in the constraints of all four modes | the same constraints | the same constraints | the same constraints |
| port budgets | 400 / 450 / 500 / 550 ps, APB and TAP half their period | at the mean clock arrival; port registers within 18.1 ps of the mean | the same constraints, met | the same constraints, met; port registers within 17.3 ps of the mean | the same constraints, met |
| scan chains | 16, lengths within 2% | 16 chains of 1,020 or 1,021 (0.10%), every chain shifts on the final netlist | the same chains, every chain shifts on the ECO's final netlist | 16 chains of 1,075 or 1,076 (0.09%), every chain shifts on the final netlist | 16 chains of 1,084 or 1,085, every chain shifts on the final netlist; the 68 spare flops off the chains, clock tied low |
| outline | 3:2, long edges north and south, 53% starting utilization; die at most 65,200 um2 | core 309.4 x 206.3 um, die 312.7 x 208.4 um (65,171 um2), 52.95%; 55.38% final | the same outline (frozen); 55.42% final | core 313.47 x 208.98 um, die 316.71 x 211.14 um (66,870 um2, goal at most 66,900), 52.95%; 55.63% final | release 2.0's core and die, taken from its floorplan; 53.81% start, 56.14% final; hand-off LEF identical to 2.0's in size, pins and blockages |
| pin sides | equalizer west, LDPC and pass-through out north, pass-through in south, rest east | all 1,354 signal pins on their edges (CI target check) | the same pins (frozen); hand-off LEF identical to 1.0's in size, pins and blockages | release 1.0's sides, layers and order, each pin on a track (CI target check) | release 2.0's pins (CI target check, LEF comparison) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (cell pins on M1); mesh on M8 and M9, fed from the M1/M2 rails through M7 straps | the same | the same | the same |
| SLVT share | at most 32% of cells | 3.79% | 4.01% | 3.74% | 3.47% |
| static IR, full load | under 3% per rail at 1.25 times (2.4% at 1.0 times) | 1.88% VDD, 1.50% VSS at 1.0 times (estimate: SRAM views typical only) | 1.88% VDD, 1.50% VSS (estimate) | 1.84% VDD, 1.76% VSS at 1.0 times, 97.8 mW (estimate) | 1.99% VDD, 1.40% VSS at 1.0 times, 97.7 mW (estimate), with the bump array shifted by half a pitch in x and y, the alignment with the fewest bumps; own check at 1.25 times 2.43 to 2.57% VDD and 1.90 to 2.09% VSS over the four. Not known at other offsets of the array (open) |
| static IR, scan shift | under 3% per rail at 1.25 times | 0.81% VDD, 0.96% VSS (own check, 75.3 mW at 1.25 times) | 0.81% VDD, 0.96% VSS (75.4 mW) | 0.76% VDD, 0.87% VSS (77.3 mW) | 0.75 to 0.99% VDD and 0.72 to 1.20% VSS over the four bump alignments checked, the highest 1.20% VSS with the array shifted by half a pitch in x and y (77.7 mW at 1.25 times); not known at other offsets (open) |
| clock trees | | clk 296 ps insertion, 31.1 ps register skew; pclk 195 ps, 4.0 ps; tck 128 ps, 0.9 ps (own check); SRAM clock pins about 62 ps before the registers (flow report, r07) | the same trees (frozen); clk 296 ps, 31.1 ps; pclk 196 ps, 4.1 ps; tck 129 ps, 0.9 ps | clk 315 ps insertion, 33.7 ps register skew (own check) | clk 302 ps insertion, 31.5 ps register skew; pclk 178 ps, 4.2 ps; tck 144 ps, 0.9 ps (own check) |
| throughput | at least 1,980 subcarriers per 1,000 cycles, 990 per mille of the lanes | 2,000 and 1,000 (the bench counts the lanes from the design's peak rate) | 2,000 and 1,000 | 4,000 and 1,000 against 3,960 and 990; 0 ingress stall cycles against 0 | 4,000 and 1,000; 0 ingress stall cycles |
| DRC | no class of error beyond a stock block's | none in the judged classes; 369 of the die's 672 windows judged over nine draws (54.9%) (r14, r13, r15) | none in the judged classes; ten draws judged 33 of the 35 windows that hold new cells and 95.7% of the rerouted wire, two windows stay open (r17, r18) | none in the judged classes; 382 of the die's 704 windows judged over nine draws (54.3%) (r26, r27) | none in the judged classes; nine draws judged 394 of the die's 704 windows (56.0%) (r37) |
| LVS, routing, antennas | clean | clean (the kit has no antenna rules) | clean | clean | clean |
| cells | about 52,000 (estimate) | 63,502 at synthesis, 77,165 routed | 63,372 at synthesis of the patched copy, 77,410 routed | 69,906 at synthesis, 85,654 routed | 72,241 at synthesis, 88,234 routed, of which 680 spare cells in 34 clusters (0.77%), no register farther than 28.49 um from one |
| power at full load, typical corner | | 96.7 mW with the SRAMs' fixed 42 mW added to their views (estimate) | 96.7 mW (estimate) | 97.8 mW at the two-lane rate (estimate) | 97.7 mW (estimate) |

## Status

Releases 1.0 (level `ocm`), 1.1 (`ocm_eco1`) and 2.0 (`ocm_lanes2`) are closed and **signed off**. Each release run
ended in SIGNOFF PASS under the release bars and the locked limits, the outline goal included, and every own check
passed with its bad case failing. Release 1.1 passed `frozen` against release 1.0's routed database. It closes design
review item R22, which was open in release 1.0 (counters that lose events between a read and the clearing write), with a
single RTL change, the patch `eco/read_clear_rtl.patch`. Release 1.0's RTL stays frozen at commit 27673b8. Releases 1.1
and 2.0 have no pending item.

Each of them has two defects that release 2.1 mends: the resequencer's input FIFO drops frames of 24 bytes and more when
one late number makes a chain of held entries due or in a burst on a full pool (design review item S10), and a
BIST_STATUS capture within two `tck` cycles after a core reset can read done with the fail fields cleared (S11). Their
BIST mask crossing is listed as static, which their design contradicts (S12), and their static IR was judged with the
bump array centred on the die only (S13).

Release 2.1 (`ocm_lanes2_spares`) is **not yet signed off as a release**. It was laid out again at commit f30e6d7 (run
r37) with the mends of S10 to S14, S16, S17, S19 and S20. With S16 and S17 the arrivals behind one that waits for its
flow's due entries move from the input FIFO to a spill list in the pool. With S19 that list may use every pool entry
but the last two, so the FIFO no longer fills during such a wait on a nearly full pool, and with S20 a flow's expired
gap timer skips ahead of its own arrivals, within the interface's bound. Its whole sign-off with `--record` at commit
a4bd93f ended in SIGNOFF PASS, 28 checks, and every own check passed with its bad case failing. The layouts of runs
r29 B and r33 to r36 are replaced. The metal-only rehearsal on the
first layout (`ocm_lanes2_meco`, run r30) is no level of the build any more. Its scripts, patches and configuration stay
in the tree and run at commit b7be1b3.

These limits stay open unless noted:

* Release 2.1 needs one release call over every level, `make ci` and `make release` in a clean clone, on the new
  layout. The last such call (run r33) was on the first layout and was stopped before release 2.1's sign-off ended.
* DRC on release 2.1's layout of run r37: the sign-off's draw and eight more judged 394 of the die's 704 windows
  (56.0%), none with a marker in a judged rule, and the rest were not judged (run r37).
* In release 2.1 every arrival behind a waiting one passes through the spill list, a RAM write and a read. One that is
  then held behind an entry of its list costs two more RAM cycles, so a long run of such frames at one every three
  cycles lets the spill list grow until the pool is full, and the FIFO then fills. In a work copy of the comparison
  bench outside make, channel traffic at exactly three cycles dropped frames in 1 of 80 runs with 150 to 300 numbers of
  a flow on their way and in 8 of 180 runs of random and channel traffic, all with more on their way than the pool
  holds, and none in the 180 runs of run r36's set (run r37). No run bounds the spill list's length.
* Release 2.1's IR figures hold at the four bump alignments checked, all symmetric about the die's centre lines. The
  chip can place the array at any offset, with an edge almost 50 um from the nearest bumps, and no run computes the
  drop there (design review item S18).
* Power, IR and the timing models' SRAM arcs are estimates, because the fakeram views are typical only.
* The DRC check judges a draw of windows. Nine draws covered 54.9% of release 1.0's die (runs r13 and r15). For release
  1.1 ten draws judged 33 of the 35 windows that hold new cells, and two with three new cells each stay unjudged (tiles
  10,7 and 11,9 of the 32 x 21 grid, run r18). For release 2.0 nine draws judged 382 of 704 windows (54.3%), and the 322
  never judged lie mostly in the east quarter and the top rows (run r27).
* The equivalence of 357 of 52,422 compare points rests on random simulation (360 in release 1.1, 124 of 54,794 in 2.0).
* The odd-order label map is not checked against the DOCSIS 3.1 Physical Layer Specification's constellation mapping.
* In the cut corners of the cross constellations the limited fold gives some bits the arm point's sign where a body
  point is nearest (design review item S15). No bench checks LLRs there against max-log.
* Mutants 16 and 22 survive and are argued equivalent in zero-delay simulation (run r09). On release 2.0 the same two
  (15 and 22 there) ran in lockstep with the true RTL with no output differing (run r22), but the lockstep has no delays
  and two states, so mutant 15's load at the falling edge is left to timing analysis. On release 2.1 the bench kills
  mutant 15 (run r35), and mutants 12 and 22 survive. Mutant 12 is the start's clear of `first_address` stuck off,
  which no port shows, because the TAP shows the results only with done, which the start clears, and the run's end
  writes them again (run r34).
* In release 1.1 the kill of mutant 21 (flow 3's timer restart) rests on the cycle alignment of the reseq run's timed
  events with the gap-timer tick, and the same fault on flow 5 survives. The patched testbench checks a read during an
  event on one counter only, and writes on two (run r16).
* The Murphi models of the resequencer count modulo 8, and the cycle model has a pool of 3 with the RTL's spill
  reserve of two, so its spill list holds one entry: appends to a spill list, its head taken from the RAM output and
  the reload beside a taken arrival are not searched. It stops 16 cycles after reset, with four start states that
  replay runs and search 8 cycles on, one of them to a FIFO one short of full (run r37). Its check of the timer skip
  runs 12 cycles with one pattern of late frames. In it, in-order arrivals of a flow every three cycles keep a lone
  stale copy from being dropped, which wraps its numbers after four arrivals, 22 cycles after reset. In the RTL that
  copy holds a pool entry and makes its flow's skips wait until the arrivals pause.
* In release 2.1 an arrival that waits for its flow's expired timer is judged against the E that the skip sets, so a
  number below the lowest held entry that comes just after the expiry is dropped as late, where run r36's RTL held it
  and skipped to it. The cycle model reached it 13 cycles after reset, with E+1 and E both dropped. No bench case
  shows it.
* In release 2.1's reseq_drops run the chain and full-pool cases match releases loosely and check order only through
  the bench's monitor. The cases added for S16 and S17 compare every descriptor. The case that kills mutant 15 covers
  list 10 alone.
* Release 2.0's bench counts a buffer half as free from its release edge in the ingress stall figure, a cycle earlier
  than the specification's definition. The workload gives 0 stall cycles either way.
* The BIST run time (2,566 cycles) and the start and done edges were measured on the RTL with a probe outside the
  committed testbench.
* Release 1.0 has no spare cells, so any later functional change is an all-layer ECO (run r16).
* Releases 1.0 and 1.1 have no ingress stall figure, so a stall at every profile switch can pass their bench (design
  review item D3). Their ingress holds a symbol's `none` descriptor until the next symbol's first beat, a cycle per such
  symbol in the two-lane copy (item D4).
* Design review item S9: a kept build folder must make release 2.1's patched copy again by hand after a change of the
  make include that adds a file to it. A clean build is not affected.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, then each level side by side with the sign-off command's lock, design and
testbench checks and an early sign-off. Releases 1.0, 2.0 and 2.1 are also placed, with the target check and its bad
cases, the equivalence proof of the placed netlist, coverage, and the placement and goal checks of the derivatives
(mutation checks on releases 1.0 and 2.0). The ECO of release 1.1 gets its early run on its patched copy's netlist. CI
leaves out everything after placement: clock trees, routing, the whole sign-off runs, the own checks on final netlists,
the layout of the ECO, the mutation checks of releases 1.1 and 2.1, the lockstep of the surviving mutants, the
resequencer's own comparison (`make LEVEL=ocm_lanes2_spares reseq_compare`), and the own bench runs in the team's
simulator (`make bench-sim`, `make LEVEL=ocm_lanes2 lanes2_bench lanes2_stall_case`). A clean clone
with an empty HOME took 25 minutes alone, "21 passed, 0 failed" (commit 68758e1, run r37), over the aim of 20. Most of
it is the C++ compile of release 2.1's patched bench for its coverage run, whose largest file (15.5 MB, the bench's
tasks) took 12.5 minutes.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/ocm/synth/ocm.v` |
| `make place` | floorplan, power grid, scan replacement, global placement, chain stitching, detail placement |
| `make layout` | clock trees, timing repair, global and detailed routing, fill, final netlist and parasitics, merged GDS |
| `make signoff` | every level (`ocm`, `ocm_eco1`, `ocm_lanes2`, `ocm_lanes2_spares`): each layout to GDS one at a time, then each level's whole sign-off, one at a time, with its own checks and hand-off set beside the next level's sign-off; fails when any level fails. Peak memory and wall time of each stage, sign-off and set of own checks go to `build/*/memory/` and `build/memory/` |
| `make release` | the same under the release bars, where nothing may stand open |
| `make LEVEL=NAME signoff`, `release` | one level: `ocm`, `ocm_eco1`, `ocm_lanes2` or `ocm_lanes2_spares` |
| `SIGNOFF_JOBS=N` | bounds the parallel tools of a whole sign-off run (8 unless given in the every-level run, 29.6 GB at release 2.1's size) |
| `make bench` | the twelve testbench runs in Verilator (release 1.0's locked runner) |
| `make bench-sim` | the same runs built by the team's simulator (tools/) |
| `make bench_lanes2` | the workload run on a copy of release 1.0's RTL with two demapper lanes per channel |
| `make scan_shift bist_netlist reset_xcheck` | own netlist checks: every chain shifts, BIST on the netlist, four-state reset |
| `make slvt_share final_utilization clock_skew` | own layout checks: SLVT share, start and final utilization, clock insertion and skew |
| `make shift_ir` | own static IR check in scan shift at 1.25 times, on the shift simulation's activity; at release 2.1 at each of four bump alignments, as is `full_load_ir` on the sign-off's full-load power |
| `make layout_picture` | the pictures in `runs/` of the placed and the routed design |
| `make handoff` | the hand-off set in `build/ocm/handoff/`: database and DEF, GDS, LEF, Liberty at SS and FF, SPEF, netlists, SDC and timing reports per mode and corner, IR reports with drop maps, chain report |
| `make model` | the Murphi models of the resequencer (Debian package rumur, built with clang where installed; not run in CI) |
| `make eco` | release 1.0's layout, then release 1.1's ECO on it in `build/ocm_eco1/`, and the cone proofs |
| `make eco_signoff` | the same, then the whole sign-off of `signoff/ocm_eco1.toml`, every own check and the hand-off set of the ECO |
| `make eco_release` | the same under the release bars |
| `make LEVEL=ocm_eco1 TARGET` | any own check, `handoff` or `layout_picture` on the ECO's build |
| `make LEVEL=ocm_lanes2 lanes2_synth` | the derivative's patched copy in `build/ocm_lanes2/src/` and its synthesis |
| `make LEVEL=ocm_lanes2 place`, `layout`, `check_targets`, `early`, `lanes2_equivalence` | the derivative's layout stages and checks, as for release 1.0, and the proof of its placed netlist |
| `make LEVEL=ocm_lanes2 TARGET` | any own check, `handoff` or `layout_picture` on the derivative's build; the hand-off set goes to `build/ocm_lanes2/handoff/` |
| `make lanes2_lockstep lanes2_lockstep_bad` | the two surviving mutants beside the derivative's true RTL over every bench run and a stress case, and a killed mutant that must differ; at release 2.1 only the request mutant, since its bench kills the other |
| `make LEVEL=ocm_lanes2 lanes2_bench lanes2_stall_case` | every testbench run on the derivative, and the stall case that its stall figure must catch |
| `make LEVEL=ocm_lanes2_spares TARGET` | release 2.1's build in `build/ocm_lanes2_spares/`: `spares_synth`, `place`, `layout`, `check_targets`, `early`, `spares_equivalence`, any own check, `handoff` |
| `make LEVEL=ocm_lanes2_spares spare_check revision_trace revision_force handoff_lef_base` | own checks of release 2.1 (each with `_bad`): the spare clusters, each revision tie traced to its read data bit on the synthesized and final netlists, `REVISION` over the APB with each tie forced on the final netlist, and the abstract against release 2.0's |
| `make LEVEL=ocm_lanes2_spares reseq_compare` | release 2.1's resequencer alone at its frame input: the chain and full-pool rate cases with no FIFO drop, random traffic whose releases at a low rate equal those of releases 1.0 to 2.0, and traffic with frames out of order on a channel whose releases at a frame every 3 cycles equal those at 12 to 15; `reseq_compare_bad` runs the same on the old resequencer, which must fail |

`make signoff` rebuilds every result from the committed files, and `make LEVEL=NAME signoff` one level. `build/` may be
a link to a scratch folder that outlives the checkout. Synthesis and each layout stage are redone when their sources'
content changes (a stamp of checksums per stage), not their dates, so a new checkout over a kept build folder starts
nothing. `make -n` cannot show this and lists every stage.

## Repository

Release 1.0's RTL and testbench are in `rtl/` and `tb/`, and the later releases' changes are patches in `eco/`.
Everything that names a specific synthesis, layout, simulation or equivalence tool is in `tools/`, and
[tools/README.rst](tools/README.rst) gives which tool runs each step, with versions. The project also needs the sign-off
command `signoff`, OpenROAD, Yosys, Verilator, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

The documents are in `doc/`: the specification, the interface, the integration notes, the design review, and the release
notes ("Releases of ocm"), which tell how each release was built and signed off and hold its pictures. Run records and
layout pictures are in `runs/`.
