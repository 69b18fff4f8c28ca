Hand-off views of ab34e37
=========================

The views were written by ``make views`` from the final database of ab34e37 (the database of the third full pass), and ``make check-views-timing`` compared each corner's timing model with flat timing of the same ports on that database and the final stage's SPEF. The stages up to the final database were not run again. ``make check-views-lef`` compared the abstract with the GDS and passed: 189 pins and 240 pin shapes in place, outline 2024.16 x 1455.3 um.

Before the change, the models were written by ``write_timing_model`` from the functional constraints without their driving cells. Their clock-to-output arcs and pin capacitances agreed with flat timing, but every setup and hold arc was optimistic, because ``write_timing_model`` leaves the 5% derates out of the check arcs and a chip's derates never reach them. ``rst_n`` and ``presetn`` were worse still, since their arcs credit the clock latency that the block's ``set_max_delay -ignore_clock_latency`` bound leaves out.

.. code-block:: text

   apb_paddr[10] input setup: model optimistic by 275.5 ps, allowed 78.9 ps    (slow)
   apb_paddr[10] input hold: model optimistic by 131.6 ps, allowed 14.4 ps     (slow)
   rst_n input setup: model optimistic by 1876.2 ps, allowed 11.4 ps           (slow)

The models are now taken at the transition of an ``sg13g2_buf_4`` at each input, measured on the final database at each corner, and their setup and hold arcs are replaced by the same arcs measured on the derated layout, under the block's exceptions. The comparison then passed at every corner. Differences are model less flat in slack, so a positive figure is optimistic, and pin capacitance is flat less model.

.. list-table::
   :header-rows: 1

   * - Worst difference
     - Before, slow
     - Before, typ
     - Before, fast
     - After, slow
     - After, typ
     - After, fast
   * - Input setup, data ports, ps
     - 275.5
     - 161.7
     - 97.5
     - 0.0
     - 0.0
     - 0.0
   * - Input setup, ``rst_n``, ps
     - 1876.2
     - 1170.2
     - 754.3
     - 0.0
     - 0.0
     - 0.0
   * - Input hold, ps
     - 131.6
     - 80.6
     - 50.3
     - 0.0
     - 0.0
     - 0.0
   * - Clock to output, late, ps
     - 3.4
     - 3.2
     - 2.2
     - 3.4
     - 3.2
     - 2.2
   * - Clock to output, early, ps
     - 0.0
     - 0.0
     - -0.2
     - 0.0
     - 0.0
     - -0.2
   * - Pin capacitance, fF
     - 0.0
     - 0.1
     - 0.0
     - 0.0
     - 0.1
     - 0.0
   * - Items over the limit
     - 168
     - 168
     - 168
     - 0
     - 0
     - 0

The columns before the change are timed with ideal transitions, as those models were taken. The check was seen to fail on the slow model as ``write_timing_model`` leaves it (``make check-views-timing-bad``, 168 items over the limit), and the abstract check on a copy with ``bin_tvalid`` moved by five tracks and ``apb_psel`` on Metal5 (``make check-views-lef-bad``).

Two further comparisons were run by hand and are not part of the check. With an ``sg13g2_buf_4`` driving every input in both timings, the models read the block's clock later than flat timing by 16 ps (fast), 22 ps (typ) and 29 ps (slow), and 54 to 61 items exceed the limit at each corner. The clock pins carry 0.124 pF (``clk``) and 0.126 pF (``pclk``) at the slow corner, 0.0995 pF and 0.110 pF of it the wire from the north edge to the first ``sg13g2_buf_8`` of each tree, several hundred micrometres inside the block. The model can give that only as a lumped capacitance, which slows the driver more than the wire's resistance lets it in flat timing. With sign-off's parasitics in place of the final stage's, the slow and typical models stayed within the limit, and the fast model did not: the final stage's fast SPEF carries 0.80 of the nominal capacitance and resistance, where sign-off's carries 0.88 of the capacitance and the nominal resistance (``*D_NET`` of ``apb_pwdata[10]``: 0.1576 pF against 0.1729 pF), since the second ``adjust_rc`` of the final stage scales the extraction, not the slow SPEF. That run read the pin capacitance 15.4 fF above the fast model at ``apb_pwdata[10]`` and the late clock to output 64.7 ps above it at ``scan_out[1]``.

Shift mode was not compared, since the models cover functional mode only.

Views of 1883c9d
----------------

The views committed at 2b34009 were written by ``make views`` from the final database of 1883c9d, and the release run's own checks compared them: ``make check-views-timing`` at the three corners and ``make check-views-lef``. Both passed. Worst difference of each check, model less flat in slack (optimistic when positive), capacitance flat less model::

    corner  setup            hold             output_max        output_min             cap
    slow    0.0 ps apb_pwdata[21]  0.0 ps bin_tdata[19]  2.0 ps llr_tdata[2]  -0.2 ps apb_prdata[14]  0.1 fF bin_tdata[19]
    typ     0.0 ps apb_paddr[6]    0.0 ps apb_pwdata[11] 2.0 ps llr_tdata[2]  -0.3 ps apb_prdata[9]   0.0 fF bin_tdata[21]
    fast    0.0 ps apb_pwdata[7]   0.0 ps apb_pwrite     2.1 ps llr_tdata[2]  -0.3 ps scan_out[0]     0.1 fF apb_pwdata[5]

    189 pins, 240 shapes, outline 2024.16 x 1455.3 um

Against the views of dccc59a, the LEF is unchanged, and the Liberty arcs moved with the second round's changes (the typical hold arc of ``apb_penable`` from -0.471 to -0.425 ns). The hand comparisons with an ``sg13g2_buf_4`` at the clock pins were not run again.
