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

## Release 1.0

Release 1.0 is commit 38d5654. From a clean clone of it, with an empty HOME and an empty build folder,
`make ci` passed and `make release` rebuilt synthesis and layout (the final DEF byte for byte that of
r08 and r10), ran the whole sign-off under the release bars, which ended in SIGNOFF PASS, and passed every
own check with its bad case and the hand-off set (run record r14).

## Targets and results

Figures come from the release run r14 on commit 38d5654 (RTL frozen at 27673b8) and from the project's own
checks in the same run, unless a row names another run. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup and hold met in func, capture, bist; 250 MHz in shift | met in every mode at SS, TT and FF with extracted parasitics and 5% OCV; worst setup +38.1 ps, worst hold +5.3 ps, no failing end point; by mode and corner in run record r11 | r14, r11 |
| APB and TAP clocks | 250 MHz and 50 MHz, asynchronous | met; crossings bounded and listed by scheme | r14 |
| uncertainty | 30 ps setup, 10 ps hold | in the constraints of all four modes | r14 |
| port budgets | 400 / 450 / 500 / 550 ps, APB and TAP half their period | at the mean clock arrival; port registers within 18.1 ps of the mean | r14 |
| scan chains | 16, lengths within 2% | 16 chains of 1,020 or 1,021 (0.10%), every chain shifts on the final netlist | r14 |
| outline | 3:2, long edges north and south, 53% starting utilization; die at most 65,200 um2 | core 309.4 x 206.3 um, die 312.7 x 208.4 um (65,171 um2), 52.95%; 55.38% final | r14 |
| pin sides | equalizer west, LDPC and pass-through out north, pass-through in south, rest east | all 1,356 pins on their edges | r14 (CI target check) |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (cell pins on M1); mesh on M8 and M9, fed from the M1/M2 rails through M7 straps | r14 |
| SLVT share | at most 32% of cells | 3.79% | r14 |
| static IR, full load | under 3% per rail at 1.25 times (2.4% at 1.0 times) | 1.88% VDD, 1.50% VSS at 1.0 times (estimate: SRAM views typical only) | r14 |
| static IR, scan shift | under 3% per rail at 1.25 times | 0.81% VDD, 0.96% VSS (own check, 75.3 mW at 1.25 times) | r14 |
| clock trees | | clk 296 ps insertion, 31.1 ps register skew; pclk 195 ps, 4.0 ps; tck 128 ps, 0.9 ps (own check); SRAM clock pins about 62 ps before the registers (flow report, r07) | r14, r07 |
| throughput | at least 1,980 subcarriers per 1,000 cycles, 990 per mille of the lanes | 2,000 and 1,000 (the bench counts the lanes from the design's peak rate) | r14 |
| DRC | no class of error beyond a stock block's | none in the judged classes; 369 of the die's 672 windows judged over nine draws (54.9%) | r14, r13, r15 |
| LVS, routing, antennas | clean | clean (the kit has no antenna rules) | r14 |
| cells | about 52,000 (estimate) | 63,502 at synthesis, 77,165 routed | r14 |
| power at full load, typical corner | | 96.7 mW with the SRAMs' fixed 42 mW added to their views (estimate) | r14 |

## Status

Closed: the block is **signed off** at the level `ocm` and released as 1.0. The release run r14 ended in
SIGNOFF PASS under the release bars, the locked limits with the outline goal included, and the project's own
checks passed on the same build, each also seen to fail on its bad input: scan shift through all 16 chains,
BIST naming a seeded fault, the four-state reset check, SLVT share, start and final utilization, clock
insertion and skew per clock, static IR in scan shift at 1.25 times, and the hand-off set read back (views
against the netlist's ports, each mode's SDC against its own constraints, the chain report against the
netlist). There is no pending item.

Known limits, which stay open:

* Power, IR and the timing models' SRAM arcs rest on the fakeram views, which are typical only, so they are
  estimates.
* The DRC check judges a draw of windows: nine draws covered 54.9% of the die (runs r13 and r15).
* The equivalence of 357 of 52,422 compare points rests on random simulation.
* The odd-order label map is not checked against the constellation mapping of the DOCSIS 3.1 Physical Layer
  Specification.
* Two mutants (16 and 22) survive and are argued equivalent in zero-delay simulation (run record r09).
* The BIST run time (2,566 cycles) was measured on the RTL with a probe outside the committed testbench.

RTL freeze: the RTL is frozen at commit 27673b8. Later RTL changes need a reason from a report, a review or a
failing test, written in their commit. There has been none.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench, coverage and
mutation checks, the flow through detail placement, the floorplan and scan target check (and its failure
on a turned macro), the equivalence proof of the placed netlist against the RTL, and the early sign-off of
the placed design's constraints and taps. From a clean clone of release 1.0 with an empty HOME it took 16 minutes on
the 15 cores of the build machine, which other runs shared (run record r14).

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/ocm/synth/ocm.v` |
| `make place` | floorplan, power grid, scan replacement, global placement, chain stitching, detail placement |
| `make layout` | clock trees, timing repair, global and detailed routing, fill, final netlist and parasitics, merged GDS |
| `make signoff` | the whole sign-off run, then every own check and its bad case, and the hand-off set |
| `make release` | the same under the release bars, where nothing may stand open |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench_lanes2` | the workload run on a copy of the RTL with two demapper lanes per channel |
| `make scan_shift bist_netlist reset_xcheck` | own netlist checks: every chain shifts, BIST on the netlist, four-state reset |
| `make slvt_share final_utilization clock_skew` | own layout checks: SLVT share, start and final utilization, clock insertion and skew |
| `make shift_ir` | own static IR check in scan shift at 1.25 times, on the shift simulation's activity |
| `make layout_picture` | the pictures in `runs/` of the placed and the routed design |
| `make handoff` | the hand-off set in `build/ocm/handoff/`: database and DEF, GDS, LEF, Liberty at SS and FF, SPEF, netlists, SDC and timing reports per mode and corner, IR reports with drop maps, chain report |
| `make model` | the Murphi models of the resequencer (Debian package rumur; not run in CI) |

Every result rebuilds from the committed files with `make signoff`. `build/` may be a link to a
scratch folder that outlives the checkout. Synthesis and each layout stage are redone when the content of
their sources changes, not their dates (a stamp of checksums per stage), so a new checkout over a kept build
folder starts nothing. `make -n` cannot show this and lists every stage.

The project needs the tools of its machine: the sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Which tool runs each
step, with versions, is in [tools/README.rst](tools/README.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ocm` |
| `tb/` | testbench, run list, SRAM and clock-gate simulation models |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | own checks on the final netlist and layout (scan shift, BIST, four-state reset, SLVT, utilization, clocks, shift IR), bad cases in `tests/cases/` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `bist` |
| `flow/` | layout scripts on OpenROAD commands, one per stage |
| `tools/` | everything that names a specific synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configuration, locked limits and the bump feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, and the script that counts the DRC windows judged |
