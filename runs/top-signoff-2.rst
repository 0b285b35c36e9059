Top sign-off, run 2: SIGNOFF OPEN
=================================

The second whole run of ``d2d_bist`` read the same layout as run 1 (the
sixth routing, final DEF md5 ``f45855de``) from the main checkout at
``df26c9d``, with the partition's fifth run (SIGNOFF PASS) on the same
timestamp-free GDS beside it, and wrote the top's figures to
``runs/signoff.csv`` (``--record``). It took 2 h 4 min with ``-j 8``.

::

    PASS lock, size, structure, design, equiv, rtl, bench, coverage,
         gatesim, placement, lvs, mutants, grid, power, drc, parasitics,
         electrical, corners, crossings, ir, macros, clocks (21 of 21),
         exceptions, constrained, routing, levels, goals
    OPEN slack (setup/HI/SS; hold/SHIFT/SS, TT, FF), sdc (input_delay/HI, LO)
    N/A  record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN d2d_bist (not signed off): 27 passed; open: slack, sdc

Every failure is on the pending list, with the figures and causes of run 1
(``runs/top-signoff-1.rst``): setup -14.8 ps at SS in HI on ``ts_gray[38]``
into ``u_module7``, hold in SHIFT on the ``phy_rx`` inputs (-38.2 ps at FF)
and six sideband pointers, and the ``phy_rx`` delays as the sdc check reads
them (a ``tool:`` row). ``levels`` passes now that the partition's own run
judged the same GDS and RTL.

The recorded power is 658.2 mW: the top's own 325.4 mW of run 1 and the
eight partitions at their run's 41.6 mW each, which the top counts once a
passing partition run stands beside it.
