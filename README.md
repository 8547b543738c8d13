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

The placed design of run r03: tables west, codeword buffers along the north edge, reorder RAM east.

## Targets and results

Figures come from the first whole sign-off run (run record r05) on commit fe34589 (RTL unchanged since
27673b8) unless a row names another run. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz, setup and hold met in func, capture, bist; 250 MHz in shift | met in every mode at SS and FF with extracted parasitics and 5% OCV (sign-off slack: 78 of 78 items) | r05 |
| APB and TAP clocks | 250 MHz and 50 MHz, asynchronous | met; crossings bounded and listed by scheme | r05 |
| uncertainty | 30 ps setup, 10 ps hold | in the constraints of all four modes | r05 |
| port budgets | 400 / 450 / 500 / 550 ps, APB and TAP half their period | at the mean clock arrival; port registers within 13.3 ps of the mean | r04, r05 |
| scan chains | 16, lengths within 2% | 16 chains of 1,020 or 1,021 (0.10%), every chain shifts on the final netlist | r03, r05 |
| outline | 3:2, long edges north and south, 53% starting utilization | core 309.4 x 206.3 um, 52.95% | r03 |
| pin sides | equalizer west, LDPC and pass-through out north, pass-through in south, rest east | all 1,356 pins on their edges | r03 |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 (cell pins on M1), mesh on M8 and M9 | r03, r05 |
| SLVT share | at most 32% of cells | 5.0% | r04 |
| static IR at 1.25 times full load | under 3% per rail (2.4% at 1.0 times) | **not met**: 119.5% VDD, 115.7% VSS, grid fault (see status) | r05 |
| IR in scan shift | under 3% at 1.25 times | **not run** | |
| throughput | at least 1,980 subcarriers per 1,000 cycles, 990 per mille of the lanes | 2,000 and 1,000 | bench workload |
| DRC | no class of error beyond a stock block's | **not met**: 1,678 V6 spacing markers in the grid's via arrays, 1 M9 spacing | r05 |
| LVS, routing, antennas | clean | clean | r05 |
| cells | about 52,000 (estimate) | 63,515 at synthesis, 77,239 routed | r01, r04 |
| power at full load, typical corner | | 97 mW with the SRAMs' fixed 42 mW (estimate: the SRAM views are typical only) | r05 |


## Status

The block is **not signed off**. The first whole sign-off run (r05) passes every check but two, which
stand in [signoff/pending](signoff/pending): static IR drop and DRC, both in the power grid. Its record check
also failed, as no figures were recorded yet; partial runs have since recorded the size, placement and bench
figures in `runs/signoff.csv`. The grid stage
builds the M8/M9 mesh in a second pass that leaves most via stacks from the rails obstructed, and its M6 to M7
via arrays are at too fine a pitch. Reworking the grid script, then rerunning the layout and the sign-off,
is the next work.

Closed: the RTL and its testbench (twelve runs, coverage at the 90% bar, mutants 28 of 30 and 18 of 20), equivalence
of the placed and the final netlist with the RTL, gate-level simulation of both netlists, timing in all four
modes at both corners, electrical rules, crossings, structure, placement, routing, LVS, power, the
floorplan and scan targets, and the own netlist checks (every chain shifts, BIST names a seeded fault,
no control output unknown after reset with tck stopped).

Open: IR drop and the grid's DRC markers; the shift IR run at 1.25 times; the LEF and Liberty hand-off views
(the Makefile builds GDS, netlist, SPEF and the SDC set, not yet an abstract or a timing model).

RTL freeze: the RTL is frozen at commit 27673b8. Later RTL changes need a reason from a report, a review or a
failing test, written in their commit.


## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench, coverage and
mutation checks, the flow through detail placement, the floorplan and scan target check (and its failure
on a turned macro), the equivalence proof of the placed netlist against the RTL, and the early sign-off of
the placed design's constraints and taps. It took 13 minutes on the 15 cores of the build machine.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/ocm/synth/ocm.v` |
| `make place` | floorplan, power grid, scan replacement, global placement, chain stitching, detail placement |
| `make layout` | clock trees, timing repair, global and detailed routing, fill, final netlist and parasitics, merged GDS |
| `make signoff` | the whole sign-off run and the project's own checks on the final netlist |
| `make bench` | the twelve testbench runs in Verilator |
| `make scan_shift bist_netlist reset_xcheck` | own netlist checks: every chain shifts, BIST on the netlist, four-state reset |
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
| `tests/` | own netlist checks (scan shift, BIST, four-state reset), bad cases in `tests/cases/` |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `bist` |
| `flow/` | layout scripts on OpenROAD commands, one per stage |
| `tools/` | everything that names a specific synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
