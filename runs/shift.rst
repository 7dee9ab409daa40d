Runs of the shift mode's mend
=============================

Runs of 2026-12-21 that found and mended two checks that judged less than they were said to: the ``shift`` constraints, which left every register behind a clock gate without a clock, and ECO 2's frozen exception, which also covered 16 registers of the frozen base. The layouts did not change, since the flow reads neither the ``shift`` constraints nor the sign-off configurations.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What changed
     - Result
   * - sdc-before
     - the new constraint check (``flow-sdc-check``: OpenSTA, every register clocked and every endpoint constrained in ``flow``, ``func`` and ``shift``) on each of the six final netlists and on the four hand-off SDC files, with the constraints of release 1.4 (commit d2dfc99); also the router's own ``check_setup`` on the base's clock tree stage
     - fails in ``shift`` on all six: 9,749 unconstrained endpoints in the base, 9,757 in ECO 1, 9,760 in ECO 2, ECO 3 and the grade, 9,128 in the derivative, and with each hand-off SDC written by the views' own script from release 1.4's constraints: 9,919 for the base, 9,930 for the late revision and the grade, 9,298 for the derivative; ``flow`` and ``func`` clean; the router printed nothing
   * - shift-1
     - ``make signoff`` in the project's checkout with the constant on the scan registers' SE pins and ``scan_en`` bounded like the reset ports; ECO 2's exception narrowed to the bit-8 flops and the trial's to its seven moved spare flops (commit d9cef0c and its tools commit, before they were made)
     - all six layouts and own checks as before, the constraint check clean on every final netlist; every sign-off check passed but the record, in which only the exception counts and the timed endpoints moved; ``runs/signoff.csv`` renewed by ``signoff run --record``
   * - release-1.5
     - ``make signoff`` and ``make signoff-release`` in a fresh clone of commit 135e85c with an empty build folder
     - see ``runs/release-1.5.rst``

Three earlier forms of the mend were stopped at sign-off in shift-1, each on the first failure it gave. The first gave ``scan_en`` the scan ports' budget of 4 ns on both clocks, with false paths between the clocks ``-through`` the port: sign-off's exception check found that those false paths matched no path in any mode, and its crossing check asked for a bound on ``scan_en`` into the clock gates of the other tree. The second bounded ``scan_en`` into the two gates of the ``ctl_clk`` tree by 9.9 ns, the shift period less the pins' skew, and sign-off's constraint check failed it on the locked bound of 833 ps for any ``set_max_delay``. The third gave the port an input delay of 0 and bounded those two gates by 833 ps, and the same check asked for the scan ports' budget of at least 4 ns on the port, which a wire bounded by 833 ps from the pin cannot take: with 4 ns on the port, OpenSTA reads the base's worst clock gate at -3,408 ps against the bound. The port is now timed as the reset ports are: input delay 0 on ``core_clk``, ``set_max_delay`` of the crossing bound from the pin and no hold relation, which sign-off takes as a port timed by ``set_max_delay`` alone.

The case
--------

``scan_en`` is the test enable (SE) of every scan register and of every clock gate (``ICGx1_ASAP7_75t_L``). The ``shift`` constraints of releases 1.0 to 1.4 held the port at 1 with ``set_case_analysis``, and sign-off's timer, OpenSTA 3.1.0, then turns off each gate's CLK to GCLK arc (``report_disabled_edges``: ``CLK GCLK when: !ENA*!SE constant SE=1``, 78 gates in the base). No register behind a gate had a clock in ``shift``. On the base, OpenSTA's ``check_setup -unconstrained_endpoints`` counts 9,749 endpoints: 4,793 SI and 3,129 D pins, 1,792 write-data pins of the macros, and 35 output ports (the result port and ``scan_out``). The recorded ``shift`` figures measured the registers on ungated leaves and the reset ports' bounds: the base's shift setup of +474.5 ps was ``rst_n`` into its synchronizer.

The router's ``check_setup``, which the constraint check ran before, printed nothing on the same database and constraints, so the check now runs in OpenSTA (tools/README.rst has the lines). The check of release 1.4 also failed only on the flow mode's unconstrained endpoints; it now fails on any register without a clock, any unconstrained endpoint and any name that matches nothing, in every mode, and runs on the placed netlist in CI, on every layout's final netlist (``check-constraints``, one of the own checks) and on each hand-off SDC (``check-handoff-constraints``). ``flow-sdc-check-test`` in CI puts the constant back on the port in a copy of the constraints and requires the check to fail on its unconstrained report.

The mend
--------

``constraints/shift_mode.sdc`` sets the constant on the SE pins of every cell but the clock gates: 4,979 pins in the base, the 68 spare flops included. The gates' clock arcs stay on, every register has a clock, and with ``scan_en`` at 1 on the scan registers every chain hop ends on an SI pin with a setup and a hold check. The gates' SE pins are reached from the port, which the tester holds through the shift; the port is bounded from the pin by the crossing bound (833 ps, 714 ps in the grade), with no hold relation, as the reset ports are.

With the mended constraints the timer times, in ``shift`` at every corner, all 4,911 SI pins of the base for setup and hold (4,919 in ECO 1, 4,929 in ECO 2, ECO 3 and the grade, 4,588 in the derivative), the three lockup latches (two in the derivative) and the 78 clock gates' SE pins. Sign-off's timed endpoints rose from 23,780 to 24,018 in the base, its exceptions from 11 to 13, and the endpoints under an exception from 242 to 718.

The figures below were read by endpoint kind from sign-off's timing reports of shift-1 (``timing/shift/SS`` and ``FF``, ``sta.tsv``), and those of run release-1.5 are the same line for line.

.. list-table:: ``shift`` at sign-off after the mend, run shift-1 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - base
     - ECO 1
     - ECO 2
     - ECO 3
     - grade
     - derivative
   * - setup at SS, worst (``scan_en`` to a clock gate under the crossing bound)
     - +155.9
     - +154.6
     - +154.5
     - +155.2
     - +99.5
     - +236.1
   * - setup at SS, worst from a register
     - +4,773.0
     - +4,773.1
     - +4,772.8
     - +4,772.8
     - +4,857.5
     - +4,866.5
   * - hold at FF, worst
     - +7.1
     - +7.6
     - +5.7
     - +5.7
     - +8.5
     - +8.7
   * - hold at FF, chain hop into an SI pin
     - +8.1
     - +8.1
     - +8.1
     - +8.1
     - +8.5
     - +8.7
   * - hold at FF, into a lockup latch
     - +19.0
     - +19.0
     - +19.0
     - +19.0
     - +17.0
     - +19.2
   * - setup at SS before the mend, release 1.4
     - +474.5
     - +473.2
     - +473.2
     - +473.9
     - +378.6
     - +433.3

The worst ``shift`` hold at FF is unchanged in every product (+7.1 ps in the base, on ``ctl_wdata[16]`` into its pin register), since ``func`` already times every chain hop within one clock: with ``scan_en`` at 0 on the port, the SI pins keep their checks. The hops between the two trees, through the lockup latches, are timed in ``shift`` alone and hold +17.0 ps or more. The worst ``shift`` setup is now ``scan_en``'s wire to ``u_ctl_port.u_pin_gate`` (``u_forward_gate`` in the grade, ``u_resolve.u_second_gate`` in the derivative) under the crossing bound, through the buffer tree that drives the 78 gates and 4,979 register pins; the flow times that tree in its own mode with the scan ports' budget.

ECO 2's frozen exception
------------------------

``signoff/nacrite_pce-eco2.toml`` listed ``u_level10.u_logic.left_child_q*`` and ``right_child_q*`` for the two flops that ECO 2 adds there, bit 8 of each. The globs also matched bits 0 to 7, 16 flops of the frozen base (counted in ECO 1's final DEF). The entries are now ``left_child_q[8]*`` and ``right_child_q[8]*``, and sign-off takes the brackets literally: with ``[[]8]`` the two flops were reported as unexcepted changes, and with ``[8]`` the frozen check passes (9 of 9 items, ten changes excepted). Every other entry was counted against its start DEF: ECO 1's ``u_leaf.destination_invert_q*`` and ECO 2's ``u_leaf.*_fail*``, ``u_resolve.*_fail*`` and ``u_control.failure_flag*`` match no cell of their start, only the flops that the change adds. The trial's ``spare_*`` matched all 432 spare cells of the base; it now names the seven spare flops whose clock the trial moves (``build/trial1/layout/trial_spares.txt``: bit 0's spare already sits on the rule's leaf), and its frozen check passes (10 of 10, seven changes excepted). The grade's and the derivative's configurations list no exception.
