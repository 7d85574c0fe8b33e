Flow checks on the first full cluster run
=========================================

``make ci-flow`` failed on the first global placement of the full cluster, on two faults
that the stages themselves had not reported::

    check_setup is not clean:
    Warning: There is 1 input port missing set_input_delay.
      rst_n
    place21794/VDD has no supply net
    place21794/VSS has no supply net

The buffers that timing-driven global placement inserts (``place*``) had no supply nets,
and ``rst_n`` had a maximum delay but no input delay.

Fix
---

* ``flow/global_place.tcl`` and ``flow/place.tcl`` run ``global_connect`` after every step
  that adds cells.
* Every reset port now has an input delay of 0 at the mean clock arrival, besides its
  ``set_max_delay -ignore_clock_latency`` bound and hold false path, in both modes and at
  both levels.

With both, ``make ci-flow`` passes::

    FLOW CHECK PASSED: every endpoint constrained, 2 macros legal, every supply pin on the grid

The grid is checked with ``check_power_grid -floorplanning`` at this stage, because the
cells are not yet legalised onto the rows; every supply pin is checked by its net instead.

``make check-floorplan-fails`` turns ``u_history`` to R270 and moves ``smp_i[0]`` to the
south edge (``tests/cases/floorplan_bad.tcl``), and the floorplan check rejects it::

    FLOORPLAN CHECK FAILED
    u_history/u_macro is R270, the plan says R90
    u_history/u_macro has its pins west, the plan says east
    smp_i[0] is not on its planned edge (north)

Early sign-off on the top
-------------------------

``signoff run signoff/cpt_top.toml --early build/cpt_top/place.odb`` first failed on the
scan ports and the port electrical settings::

    fail input_delay/func: 20 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail driver/func: adc_i[0], adc_i[1], adc_i[2] and 76 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/cpt_top.func.sdc:50

The false path on ``scan_out`` in functional mode was replaced by the cluster budget against
``clk_core`` on every scan port, and the configurations now give the ports' driver, load
and shift-mode budgets. The second run passed lock, sdc, constrained and exceptions in both
modes (SIGNOFF PARTIAL). The cluster's early run was not made, since
``designs/beam_cluster.json`` does not exist yet.
