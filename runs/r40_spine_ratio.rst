r40: release 1.3's PHY window, the spine's early and late spread
================================================================

Release 1.3's layout (sources of ``44a3522`` before the clock change, the
same layout as r36 and r37) was rebuilt on the work tree with ``make -j 4 gds
final NUM_CORES=8`` and read register by register on the flow's extraction at
SS with the 5% derates (an own script on ``final.def`` and ``final.spef``).
At three registers of every leaf the late arrival was 1.161 times the early
one on average and up to 1.163 times, so a register that arrives early at
300 ps arrives late at about 349 ps, and the registers' own spread of about
2 ps no longer fits. The trim ended at a least
room of -0.58 ps, and the window's 1,298 registers lay at early 299.3 to 301.6
and late 347.8 to 350.0 ps.

Cause
-----

The path of one register of ``clk_mc_leaf_4_1``, early and late delay of each
stage:

.. code-block:: text

   stage                          early    late   late/early
   clk_mc port buffer             18.99   22.54   1.187
   controller gate and OR         39.22   46.67   1.190
   delay line (4 buffers), head  103.58  117.93   1.139
   spine root, levels 1 to 3      89.11  102.70   1.153
   tap                            18.05   21.33   1.182
   leaf                           26.59   31.55   1.187

The derates alone would give 1.105. The rest is the kit's pin capacitance,
given as a range whose low end is 25 to 38% below its high end
(``rise_capacitance_range``): the early analysis loads every stage with the low
end, the late one with the high end, and the slews that follow differ too. A
stage's ratio therefore rises with the share of pins in its load.

Probe
-----

On the same database and extraction, the cells of one group were swapped and
the arrivals read again at three registers of every leaf. The ratio that
matters is the largest late/early of any register; ``room`` is what a perfect
centring would leave at both ends with the sampled spread.

.. list-table::
   :header-rows: 1

   * - change
     - early (ps)
     - late (ps)
     - largest late/early
     - room when centred (ps)
   * - none (root BUFx16f, levels BUFx12f)
     - 299.8 to 301.5
     - 347.9 to 349.9
     - 1.1633
     - -0.07
   * - root and levels BUFx10
     - 319.0 to 320.5
     - 367.6 to 369.9
     - 1.1563
     - 0.81
   * - root and levels BUFx8
     - 334.1 to 336.1
     - 383.9 to 386.8
     - 1.1530
     - 0.96
   * - root and levels BUFx4
     - 367.3 to 371.1
     - 421.5 to 426.9
     - 1.1519
     - -0.10
   * - delay line all BUFx8
     - 309.9 to 311.5
     - 358.9 to 361.0
     - 1.1611
     - 0.16
   * - taps all BUFx8, levels BUFx8
     - 337.9 to 343.0
     - 388.0 to 394.3
     - 1.1526
     - -0.51

With the levels at BUFx8 the registers arrive 34.3 ps later early and 36.0 ps
later late, 1.05 ps late per ps early, against about 1.14 for the delay line's
buffers that the extra delay replaces. BUFx4 adds still more delay but spreads
the registers, since the long spine wires then differ more between branches.
Whole-group changes of the taps and leaves spread the registers and are left
to the trim, which sizes each of them.

Fix and result
--------------

The spine's root and levels 1 to 3 are built as BUFx8 and keep that size; the
placement-stage trim sizes only the head and the delay buffers, and the line
needs two delay buffers instead of four. The routed trim aims at 0.5 ps of
room and stops when a pass changes no cell (``b1b4db3``).

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction, SS
     - release 1.3 as laid out in r36
     - ``b1b4db3``
   * - early arrival, 1,298 registers
     - 299.3 to 301.6 ps
     - 300.6 to 302.9 ps
   * - late arrival
     - 347.8 to 350.0 ps
     - 346.2 to 349.6 ps
   * - registers outside 300 to 350 ps
     - 66
     - 0
   * - least room of any leaf after the trim
     - -0.58 ps
     - 0.40 ps
   * - late/early at a register
     - 1.1608 on average, at most 1.1633 (three registers a leaf)
     - 1.1529 on average, 1.1505 to 1.1559 (every register)
   * - a leaf's latest late less its earliest early
     - 48.1 to 49.9 ps
     - 45.6 to 48.1 ps
   * - trim passes on the routed database
     - 6, then the flavour pass
     - 3 (the third changed no cell), then the flavour pass
   * - setup / hold, flow's final report
     - 
     - +32.6 / +9.5 ps

The trim's third pass found no better cell for any leaf, and the leaf with the
least room (``clk_mc_leaf_8_0``, 0.40 ps at the late end) is limited by its
own registers' spread. The same layout was built twice, and both final DEFs
had the same checksum. The window on sign-off's extraction is in r41.
