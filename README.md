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

The routed design of run r07, supply grid and fill hidden: tables west, codeword buffers along the north edge,
reorder RAM east.

## Targets and results

Figures come from the whole sign-off run r08 on commit 3131029 (layout of 595754f, RTL frozen at 27673b8),
which ended in SIGNOFF PASS, and from the project's own checks on the same layout (run record r07), unless a row
names another run. Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup and hold met in func, capture, bist; 250 MHz in shift | met in every mode at SS and FF with extracted parasitics and 5% OCV; worst setup +38.1 ps, worst hold +5.3 ps (78 of 78 items) | r08 |
| APB and TAP clocks | 250 MHz and 50 MHz, asynchronous | met; crossings bounded and listed by scheme | r08 |
| uncertainty | 30 ps setup, 10 ps hold | in the constraints of all four modes | r08 |
| port budgets | 400 / 450 / 500 / 550 ps, APB and TAP half their period | at the mean clock arrival; port registers within 11.1 ps of the mean | r07, r08 |
| scan chains | 16, lengths within 2% | 16 chains of 1,020 or 1,021 (0.10%), every chain shifts on the final netlist | r07 |
| outline | 3:2, long edges north and south, 53% starting utilization | core 309.4 x 206.3 um, die 312.7 x 208.4 um, 52.95%; 55.38% final | r03, r07 |
| pin sides | equalizer west, LDPC and pass-through out north, pass-through in south, rest east | all 1,356 pins on their edges | r03 |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (cell pins on M1); mesh on M8 and M9, fed from the M1/M2 rails through M7 straps | r07, r08 |
| SLVT share | at most 32% of cells | 3.79% | r07 |
| static IR, full load | under 3% per rail at 1.25 times (2.4% at 1.0 times) | 1.88% VDD, 1.50% VSS at 1.0 times (estimate: SRAM views typical only) | r08 |
| static IR, scan shift | under 3% per rail at 1.25 times | 0.81% VDD, 0.96% VSS (own check, 75.3 mW) | r07 |
| clock trees | | clk 296 ps insertion, 31.1 ps register skew, SRAM pins 62 ps early; pclk 195 ps, 4.0 ps; tck 128 ps, 0.9 ps (own check) | r07 |
| throughput | at least 1,980 subcarriers per 1,000 cycles, 990 per mille of the lanes | 2,000 and 1,000 | r08 bench |
| DRC | no class of error beyond a stock block's | none in the judged classes (the deck ran on 135 of 672 windows) | r08 |
| LVS, routing, antennas | clean | clean | r08 |
| cells | about 52,000 (estimate) | 63,502 at synthesis, 77,165 routed | r08, r07 |
| power at full load, typical corner | | 96.7 mW with the SRAMs' fixed 42 mW added to their views (estimate) | r08 |

## Status

The block is **signed off** at the level `ocm`: the whole sign-off run r08 (commit 3131029) ended in
SIGNOFF PASS with 29 checks passed, and the project's own checks pass on the same layout, each also seen to
fail on its bad input (run record r07): scan shift through all 16 chains, BIST naming a seeded fault, the
four-state reset check, SLVT share, start and final utilization, clock insertion and skew per clock, static
IR in scan shift at 1.25 times, and the hand-off views read back against the netlist's ports. There is no
pending item. A clean clone's `make signoff` at commit 3bbac91 rebuilt the same final layout byte for
byte and passed again, own checks and hand-off views included (run record r10, 72 minutes).

The bench was improved after r08: the codewords run now ends with stale descriptor lists, and bist_fault
seeds a fault in every macro. The sign-off's bench, coverage, mutation and gate-level checks were rerun on it
(run r09); two mutants survive (16 and 22), and the record argues both equivalent in zero-delay simulation.

Known limits: power and IR rest on the fakeram views, which are typical only, so they are estimates; the DRC
check samples windows of the die; the equivalence of 357 of 52,422 compare points rests on random
simulation. The odd-order label map is not yet checked against the constellation mapping of the DOCSIS 3.1
Physical Layer Specification.

RTL freeze: the RTL is frozen at commit 27673b8. Later RTL changes need a reason from a report, a review or a
failing test, written in their commit.


## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench, coverage and
mutation checks, the flow through detail placement, the floorplan and scan target check (and its failure
on a turned macro), the equivalence proof of the placed netlist against the RTL, and the early sign-off of
the placed design's constraints and taps. From a clean clone with an empty HOME it took 11 minutes on the 15 cores of the build machine (commit a19c9c3).

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/ocm/synth/ocm.v` |
| `make place` | floorplan, power grid, scan replacement, global placement, chain stitching, detail placement |
| `make layout` | clock trees, timing repair, global and detailed routing, fill, final netlist and parasitics, merged GDS |
| `make signoff` | the whole sign-off run, then every own check and its bad case, and the hand-off views |
| `make bench` | the twelve testbench runs in Verilator |
| `make scan_shift bist_netlist reset_xcheck` | own netlist checks: every chain shifts, BIST on the netlist, four-state reset |
| `make slvt_share final_utilization clock_skew` | own layout checks: SLVT share, start and final utilization, clock insertion and skew |
| `make shift_ir` | own static IR check in scan shift at 1.25 times, on the shift simulation's activity |
| `make layout_picture` | the pictures in `runs/` of the placed and the routed design |
| `make handoff` | hand-off views in `build/ocm/handoff/`: LEF, Liberty at SS and FF, SPEF, netlists, chain order, GDS, SDC |
| `make model` | the Murphi models of the resequencer (Debian package rumur; not run in CI) |

Every result rebuilds from the committed files with `make signoff`. `build/` may be a link to a
scratch folder; every stage is redone when its inputs change.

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
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
