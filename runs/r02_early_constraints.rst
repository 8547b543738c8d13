Early sign-off of the constraints
=================================

The early check (constraints, exceptions and taps of a placed design, all four modes) was run on
a placed database of the design with a stand-in resequencer.

First run, constraints as committed in 793f6f1:

::

    FAIL  constrained  crossings/shift: clk to pclk: no bound on the paths to u_apb.response_data[0]$_DFF_P_/D ...
    FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

- In shift, the functional paths between the clk and pclk trees had been cut by false paths to
  their D pins. The check wants every crossing bounded, so they now keep a set_max_delay of one
  shift period and lose only their hold check, which is the hazard of the review's finding R11.
- The specification budgets the scan ports in shift only. Outside shift they need a delay (else
  they are unconstrained) and a budget (else the delay is unchecked). False paths matched no path,
  since scan enable is held low there. The configuration now gives them half the core period in
  func, capture and bist, as the project's own budget.

Second run (commit e92ecdf): lock, placement taps, exceptions, constrained and sdc all pass;
SIGNOFF PARTIAL, as an early run gives at best. The run takes about four minutes.
