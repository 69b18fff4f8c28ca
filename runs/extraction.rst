Flow and sign-off extraction
============================

The flow's final stage and sign-off extract the same routed database with the same OpenRCX rules, and their typical SPEF files of the ab34e37 run differ only in the date line. The corners are made differently. The flow multiplies resistance and both capacitances by 1.11 for ``slow_1p08V_125C`` and by 0.89 for ``fast_1p32V_m40C``. Sign-off leaves resistance at its typical value and scales capacitance alone, by 1.12 and 0.88 (the ``*C_UNIT`` line of its SPEF). The flow's slow corner therefore has 11% more wire resistance than sign-off's, which shields part of the load from the driver, so that cell delays come out slightly shorter.

The comparison was run on the final database of ab34e37 and sign-off's run on it. ``flow/compare_signoff.tcl`` times one corner on one SPEF in a session of its own, as the corner reports do (one corner loaded; since d16491a the SPEF is read before and after the SDC), and writes every endpoint's slack and the slew at every macro input. ``flow/compare_signoff.py`` takes the 200 worst setup and the 200 worst hold endpoints of sign-off's own endpoint table at each corner and compares. It stops when a table, a section of it or an endpoint is missing. Offsets are the flow's figure less sign-off's, so a positive slack offset means the flow is optimistic.

::

    CORNER=slow LABEL=flow DB=build/final/final.odb SPEF=build/final/channel_tracker_slow.spef \
      OUT=build/compare/slow_flow.tsv openroad -no_init -exit -threads 1 flow/compare_signoff.tcl
    CORNER=slow LABEL=signoff DB=build/final/final.odb SPEF=build/signoff/parasitics/slow_1p08V_125C.spef \
      OUT=build/compare/slow_signoff.tsv openroad -no_init -exit -threads 1 flow/compare_signoff.tcl
    # the same for fast, then
    python3 flow/compare_signoff.py --tables build/compare --signoff build/signoff/timing/func --out build/compare/summary.txt

.. list-table::
   :header-rows: 1

   * - Offset, ns
     - Mean
     - 5%
     - Median
     - 95%
     - Worst
   * - Setup slack, slow, 200 endpoints
     - +0.016
     - +0.002
     - +0.016
     - +0.026
     - +0.042
   * - Hold slack, fast, 200 endpoints
     - +0.016
     - -0.008
     - +0.016
     - +0.036
     - +0.041
   * - Hold slack, slow, 200 endpoints
     - 0.000
     - -0.012
     - 0.000
     - +0.015
     - +0.016 (-0.013 the other way)
   * - SRAM input slew, slow, 2,028 pins
     - +0.001
     - -0.001
     - +0.001
     - +0.002
     - -0.005 (+0.008 the other way)

Worst figures of the two runs::

    slow_1p08V_125C  worst setup: flow -0.2920, sign-off -0.2972 ns
    fast_1p32V_m40C  worst hold:  flow +0.0221, sign-off -0.0002 ns  (B_DIN[26] of u_bank1)
      largest offset +0.0414 ns at u_engine.pending_data[68]$_DFF_P_/SCD (flow +0.0839, sign-off +0.0425)

Two causes lie in the offsets. Most of it is the corner scaling of extraction. The rest, up to 0.014 ns at the slow corner and 0.028 ns at the fast one, falls on paths from and to ports. Their budgets count from the registers' mean clock arrival, which the SDC takes when it is read. The flow reads its SPEF after the SDC, so the mean is taken without wire parasitics, while sign-off has its parasitics loaded by then. The same session with the SPEF read before the SDC as well gave sign-off's slack on every one of the 32,032 endpoints when given sign-off's SPEF, at both corners.

SRAM pin slews agree within 0.005 ns at the slow corner, where the flow's highest reading is 0.588 ns and sign-off's 0.592 ns, at ``B_DIN[8]`` of ``u_bank0`` against the macro's limit of 0.5952 ns. That pin read 0.369 ns on the routed stage's extraction, on which the ECO decides its input buffers, and the ECO's routing took its net to 0.592 ns without any change of pins. The margin that an SRAM pin needs is therefore set by rerouting in the ECO, not by extraction.

Change
------

The final stage now scales only the capacitance of the nominal extraction, by 1.12 and 0.88, and the flow's sessions read the SPEF before the SDC as well as after it (d16491a, with the fast corner's factor set right in f5cb4bc, since each ``adjust_rc`` scales the extracted values and not the last adjusted ones). On the final database of the run of d16491a, the flow's own report and sign-off's agreed to the last digit that the flow prints:

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Flow's final stage
     - Sign-off
   * - Setup WNS, slow, TNS
     - -0.066, -0.277
     - -0.066465
   * - Hold WNS, fast
     - 0.022
     - 0.022484

The repair margins of the global route stage and the ECO therefore stay where they were (hold 0.03 ns, setup none), and the SRAM input threshold of the ECO stays at 0.45 ns against the macro's limit of 0.595 ns, since rerouting in the ECO can raise a pin's slew by 0.22 ns.

Not done
--------

Recovery, removal and port checks were left out of the 200-endpoint figures, which were taken on the ab34e37 database only. After the change only the worst figures above were compared, on the database of d16491a. The typical corner was not timed, and the shift mode was not compared.
