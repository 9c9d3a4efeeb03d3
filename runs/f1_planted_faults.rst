=====================================
F1: a planted fault for every own check
=====================================

Run F1 planted each of the project's own checks' faults in signoff's faults
check, on the build of the release run R6 (release 1.4's final databases and
sign-off outputs), at commit d54e2a3. Each fault is a ``[[fault]]`` of the
top's sign-off configuration with its bad input under tests/cases/, whose
first lines say that it is a deliberate test bug. signoff plants it in a
copy of the project and its build and requires that the named check passes
on a clean copy and fails, printing the given line, with the fault.

``--release`` refuses ``--only``, so the two faults that only a release plants
(idle power and flat timing) were run through a copy of
signoff/rsq_top.toml without their release flags, with two faults at a time
(``signoff run ... --only faults -j 2``). All six were caught, and every
check passed on the clean copy: ``PASS faults 6 of 6 items passed, 1691 s``,
at about 9.7 GB. The committed configuration plants the other four in every
sign-off of the top: ``PASS faults 4 of 4 items passed, 319 s``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What fails
     - Clean, faulted
   * - ``check-four-state``
     - four_state_noc_vld_reset.patch: the NoC valid register without its
       reset
     - ``noc_vld`` unknown from 13.3 ns
     - 1 s, 1 s
   * - ``check-slvt``
     - slvt_swap.tcl: 45% of the partition's logic cells swapped to SLVT
     - 35.89% over both levels
     - 2 s, 3 s
   * - ``check-utilization``
     - channel_wide.tcl: the top's die 12 um wider to the west
     - four west channels of 14.16 um, over 10 um
     - 1 s, 3 s
   * - ``check-scan-shift``
     - scan_chain_break.sh: the scan input of the partition's 1,800th scan
       flop tied to 0
     - every partition chain breaks after 342 flops, in the trace and in the
       shift simulation
     - 186 s, 182 s
   * - ``check-idle-power``
     - idle_gate_open.sh: the partition's datapath clock gate held open
     - idle ratio 0.1924 (0.0890 clean)
     - 651 s, 652 s
   * - ``check-flat``
     - flat_clock_late.sh: the top's clock net into ``u_link3`` 100 times as
       resistive at SS and FF
     - spread 130.27 ps at SS and 120.97 ps at FF, setup -33.97 ps at SS,
       hold -53.92 ps at FF
     - 665 s, 647 s

The times are those of each check's log in the copy; report.json gives only
the whole check's. The clean flat run gave R6's spread again (91.55 ps at SS,
57.49 ps at FF).

The partition's release-to-credit figure has its fault in the partition's
configuration (run B3): tests/cases/late_release_credit.patch holds the
release strobe back four cycles, every run of the bench fails, and the
faults check takes 87 s.

After F1 the flat fault's inputs changed: a fault's copy of the build holds
only the report of each sign-off folder, so ``make fault-inputs`` first linked
sign-off's netlists and parasitics after a sign-off. It now links each
level's final netlist and the flow's final extraction before the top's
sign-off (commit e3c1de8), since the top's own sign-off empties its folder.
On R6 the flow's extraction of the top equals sign-off's line for line but
for the names' escapes and the date (1,099 of 2,118,064 lines). The flat
fault was not run again on these inputs.

Weaknesses: the faults' build scripts and ``needs`` name the default ECO
result folders (rsq_link/eco, rsq_top/eco3), so a build with another ECO
setting would damage a file that the checks do not read, and the fault would
read as not caught. The four faults planted in every top sign-off add about
5 minutes to it, mostly the two scan-shift simulations.
