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

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench, coverage and
mutation checks, the flow through detail placement, the floorplan and scan target check (and its failure
on a turned macro), the equivalence proof of the placed netlist against the RTL, and the early sign-off of
the placed design's constraints and taps. It takes about 25 minutes on 15 cores.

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
