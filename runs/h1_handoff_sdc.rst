Run h1: stand-alone hand-off SDC and its read-back
==================================================

Run h1 is a development run of ``make handoff`` on commit ``55e484c``, followed by
``make LEVEL=atsugi_fmc handoff-check-bad-inputs``. The layouts are those of the flow on that
commit (``make gds-slice abstract-slice gds-top``, then ``make revb``). No sign-off run was made.
The sign-off folders of the three levels were stood in by folders under ``build/`` that held the
flow's ``8_final.v`` as ``layout/final.v`` and its ``8_final.spef`` as ``SS``, ``TT`` and
``FF.spef``, given to make as ``HANDOFF_RUN_fmc_slice``, ``HANDOFF_RUN_atsugi_fmc`` and
``HANDOFF_RUN_atsugi_fmc_revb``. Its figures therefore rest on one extraction for all corners, and
they will be renewed after the release build.

Cause and fix
-------------

The SDC files that ``make handoff`` delivered were copies of ``constraints/``, which source the
sign-off port helper by an absolute path and take each clock's reference register from it, so
chip integration could not read them. The hand-off SDC is now written in a session of the routed
database with the parasitics of SS, TT and FF, in which the helper names the register. The
level's file is written out in its own order with that pin and every port list in each delay
line, and with the clocks propagated. ``make handoff`` then reads every delivered SDC back at
each corner in a fresh session with the delivered views alone, and stops on a fault.

Results
-------

``make handoff`` took 80 s and wrote 36 files (33 views and three clock arrival reports). All
18 read-backs passed::

   fmc_slice func slow: hand-off constraints read back: setup 28.47 ps, hold 25.39 ps
   atsugi_fmc func slow: hand-off constraints read back: setup 37.27 ps, hold 21.05 ps
   atsugi_fmc_revb func slow: hand-off constraints read back: setup 2.16 ps, hold 22.41 ps
   atsugi_fmc_revb func fast: hand-off constraints read back: setup 149.93 ps, hold 11.98 ps

The slacks are those of the flow's extraction, not sign-off figures. The arrival figures and the
reference pins are in *Atsugi-FMC integration notes*, section Reference registers of the
delivered SDC. From ``atsugi_fmc_revb/atsugi_fmc_clock_arrival.rpt``::

   mode   clock    corner     mean_ps    pin_ps  gap_ps  reference_pin
   func   clk      slow        443.06    443.05   -0.01  u_reg_core.g_weight[6].row[16]$_SDFF_PP0_/CLK
   func   reg_clk  slow        499.59    499.46   -0.13  u_reg_port.hold_wdata[12]$_DFFE_PP_/CLK

Each of the three spoiled copies of the slice's func SDC stopped the read-back: an unmatched
port, an unknown command, and the flow's own file with its helper (log lines in
``tools/README.rst``). An unmatched port appended to the delivered slice SDC stopped
``make handoff``. The first read-back of revision A's func SDC stopped on the two resets that
carry no input delay by design, and the read-back lets only that report pass.

Delivered against the flow's SDC
--------------------------------

By hand, the flow's SDC and its helper were read at one corner in a session on the same delivered
views, as sign-off times each corner alone. The worst slacks in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Flow's SDC, setup and hold
     - Delivered SDC, setup and hold
   * - ``fmc_slice`` func SS
     - 28.47, 24.62
     - 28.47, 25.39
   * - ``fmc_slice`` shift SS
     - 5,704.25, 24.62
     - 5,697.17, 25.39
   * - ``atsugi_fmc`` func SS
     - 36.84, 21.03
     - 37.27, 21.05
   * - ``atsugi_fmc`` func FF
     - 163.31, 7.96
     - 162.93, 7.86
   * - ``atsugi_fmc_revb`` func SS
     - 4.44, 24.70
     - 2.16, 22.41
   * - ``atsugi_fmc_revb`` func FF
     - 150.76, 12.14
     - 149.93, 11.98

At one corner the helper picks another register (for the slice at SS
``u_quantizer.product_carry[178]$_DFFE_PP_/CLK``, 0.0 ps from the mean), and the clock
reconvergence credit of a port path changes with it (8.7 ps against 16.6 ps at ``pk_data[12]`` in
shift). The delivered files keep one register for the three corners. TT was not compared, and the
comparison is no step of ``make handoff``.
