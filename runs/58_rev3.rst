Release 3.0 metal change
========================

Revision 3 answers a write to ``STATUS`` or ``ID`` with ``SLVERR`` and reads
``ID`` as version 3. Release 3.0 makes it on release 2.1's routed database
(run 56, DEF MD5 ``a48e60a3266ae18c4f5a93a7e82324ae``) in metal and via
layers only. The plan and the routing are given in the specification
(Release 3.0 metal change), the function checks in the verification notes
(Revision 3).

Run 58 is the metal-only stage of commit ``43e3987``, whose database the
later commits up to ``a7e7b92`` do not change, with DEF MD5
``9c20cac72b5807f568c125987bc0fb75``. Its sign-off run with ``--record``
(``signoff run signoff/centaurus_te_rev3.toml --record -j 6`` on commit
``fe1f063``, with the bench and model patches) gave SIGNOFF PASS with 29
checks passed in 21 min 46 s. The release run of a clean clone of
``c9a9347`` (run 59, ``runs/59_release.rst``) rebuilt the same DEF, MD5
``9c20cac72b5807f568c125987bc0fb75``, and signed it off again. An earlier sign-off run on the same database,
before the bench patch and with M6 and V5 held, failed the frozen check on
those two layers, and the power and IR checks, whose workload still ran
revision 2's bench and stopped on the ``ID`` version.

Plan
----

``flow/rev3_plan.py`` read run 56's DEF and found every reused net by its
function:

.. code-block:: text

    write: out-of-map value _10154_ (depth 1 from D of u_regs/write_resp_q[1]$_DFFE_PP_), loaded by _29730_/A3 (AO32x1_ASAP7_75t_L)
    read: read value bit 8 is eco_10553; OR branches [('eco_10549', 'other clocks'), ('eco_10552', 'other clocks')]
    read: no OR branch on the capture clock alone; SYNC_PERIOD term of eco_31869 (AO332x1_ASAP7_75t_L) pins C1, C2; ID select _10292_ of ['_10292_']
    spare: spare_g41_ao32 fails pin access for write_term on Y

It used four spares, ``spare_g38_ao32`` and ``spare_g38_or2`` for the write
response and ``spare_g41_ao21`` and ``spare_g41_or2`` for read data bit 8,
rewired three base inputs (``_29730_/A3``, ``eco_31869/C1`` and ``/C2``) and
changed 14 nets:

- new: ``rev3_write_term``, ``rev3_write_slverr``, ``rev3_read_select``,
  ``rev3_read_bit``,
- gain a load: ``_07313_``, ``_07314_``, ``_10489_``, ``_27445_`` (write index
  bits) and ``_10292_`` (the ``ID`` select),
- gain one load and lose another: ``_10154_``, ``_10372_``
  (``sync_period_q[8]``) and ``eco_10353`` (the ``SYNC_PERIOD`` select),
- lose pins: the tie nets ``spare_g38_tie_lo`` and ``spare_g41_tie_lo``.

Routing
-------

The changed nets were routed in rounds (``flow/rev3_route.py``):

.. list-table::
   :header-rows: 1

   * - Top layer, round
     - Routing session
     - Whole design
   * - M3, 1
     - 3 markers left on ``_10372_`` against the held ``net4412`` on M3
     - not run
   * - M4, 1
     - no marker, but 117 wire shapes outside their windows
     - not run
   * - M5, 1
     - no marker
     - 8 markers beyond run 56's, ``_29730_/A3`` landed 72 nm from the old via
   * - M5, 2 (9 blockages)
     - no marker
     - 6 markers
   * - M5, 3 (15 blockages)
     - no marker
     - 3 markers
   * - M5, 4 (18 blockages)
     - no marker
     - none, every rewired input on its old via

The new markers of each round were end-of-line and corner spacing between a
changed net and a held wire, which the routing session holds as special
wiring and does not check against end-of-line rules. Round 4's wiring has
87 M5, 143 M4, 150 M3 and 140 M2 shapes, and 89 V1, 168 V2, 109 V3 and 169 V4
vias. The old wiring of ``_07313_``, ``_07314_``, ``_10372_`` and
``eco_10353`` reached M6 through V5, so the change touches M1 to M6. The
first sign-off trial held M6 and V5 and failed on the four vias that the
change takes away; the configuration now holds V6 to V9 and M7 to M9, and
``make rev3-frozen-table`` checks the held layers against the changed nets'
wiring before and after.

How the other wiring was shown unchanged
----------------------------------------

.. code-block:: text

    PASS held wiring: components 244842, pins 829, supply nets 2 and 38880 unchanged nets as in the base; 14 changed nets connect the planned pins
    PASS markers: 5 markers, all of them the base's own (5)
    PASS landing: 3 rewired inputs land where the old net did
    changed nets' layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6; held: V6 M7 V7 M8 V8 M9 V9
    PASS layers: the change leaves every held layer untouched

The sign-off command's frozen check on run 56's DEF: ports, base layers,
placement, pins, pin order, outline and clock tree 0 changes, V6 to V9 and
M7 to M9 0 changes, cells added, removed, moved and resized 0, nets
rerouted 14 (goal 14). The GDS comparison with run 56's (``make
rev3-masks``) finds every base layer the same and M2 to M6 and V1 to V5
changed; M1's merged shape is the same.

Paths through the changed nets
------------------------------

The worst setup and hold path through each changed net, in functional mode,
from the hand-off netlist and parasitics of run 58, against the same points
on run 56's (``make rev3-changed-paths``), in ps:

.. code-block:: text

    net                    check  corner  release 2.1  release 3.0  start -> end
    _07313_                hold   FF             23.8         34.5  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_index[0]$_DFFE_PP_/SI
    _07313_                hold   SS             57.1         76.8  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_index[0]$_DFFE_PP_/SI
    _07313_                setup  FF           1738.2       1719.8  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_index[1]$_DFFE_PP_/D
    _07313_                setup  SS           1546.0       1508.2  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_index[1]$_DFFE_PP_/D
    _07314_                hold   FF             28.4         38.2  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/read_data_q[19]$_DFFE_PP_/SI
    _07314_                hold   SS             65.2         84.0  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/read_data_q[19]$_DFFE_PP_/SI
    _07314_                setup  FF           1446.4       1426.4  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/lost_subtrahend[2]$_DFFE_PP_/D
    _07314_                setup  SS            987.6        952.7  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/lost_subtrahend[2]$_DFFE_PP_/D
    _10154_                hold   FF             74.7        111.2  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _10154_                hold   SS            153.4        221.7  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _10154_                setup  FF           1773.7       1733.6  u_regs/write_index[8]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _10154_                setup  SS           1662.4       1546.5  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _10292_                hold   FF            127.5        150.0  u_regs/read_index[3]$_DFFE_PP_/QN -> u_regs/read_data_q[30]$_DFFE_PP_/D
    _10292_                hold   SS            255.3        299.9  u_regs/read_index[3]$_DFFE_PP_/QN -> u_regs/read_data_q[30]$_DFFE_PP_/D
    _10292_                setup  FF           1564.4       1591.1  u_regs/read_index[9]$_DFFE_PP_/QN -> u_regs/read_data_q[18]$_DFFE_PP_/D
    _10292_                setup  SS           1204.6       1237.5  u_regs/read_index[9]$_DFFE_PP_/QN -> u_regs/read_data_q[18]$_DFFE_PP_/D
    _10372_                hold   FF             93.7         89.5  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/sync_period_q[8]$_DFFE_PP_/D
    _10372_                hold   SS            192.1        185.2  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/sync_period_q[8]$_DFFE_PP_/D
    _10372_                setup  FF           1746.5       1733.8  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    _10372_                setup  SS           1574.2       1545.1  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    _10489_                hold   FF             74.7         91.4  u_regs/write_index[0]$_DFFE_PP_/QN -> u_regs/close_cycles_q[3]$_DFFE_PP_/D
    _10489_                hold   SS            155.5        189.2  u_regs/write_index[0]$_DFFE_PP_/QN -> u_regs/close_cycles_q[3]$_DFFE_PP_/D
    _10489_                setup  FF           1736.3       1718.5  u_regs/write_index[0]$_DFFE_PP_/QN -> u_regs/write_index[0]$_DFFE_PP_/D
    _10489_                setup  SS           1541.2       1505.1  u_regs/write_index[0]$_DFFE_PP_/QN -> u_regs/write_index[0]$_DFFE_PP_/D
    _27445_                hold   FF             74.7        118.7  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _27445_                hold   SS            153.4        238.7  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    _27445_                setup  FF           1747.9       1723.7  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_index[3]$_DFFE_PP_/D
    _27445_                setup  SS           1561.3       1511.2  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_index[3]$_DFFE_PP_/D
    eco_10353              hold   FF            117.2        187.0  u_regs/read_index[3]$_DFFE_PP_/QN -> u_regs/read_data_q[9]$_DFFE_PP_/D
    eco_10353              hold   SS            234.4        361.8  u_regs/read_index[3]$_DFFE_PP_/QN -> u_regs/read_data_q[9]$_DFFE_PP_/D
    eco_10353              setup  FF           1644.9       1616.3  u_regs/read_index[0]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    eco_10353              setup  SS           1373.5       1320.7  u_regs/read_index[0]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_bit          hold   FF            121.2        135.2  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_bit          hold   SS            242.8        271.1  u_regs/sync_period_q[8]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_bit          setup  FF           1647.9       1622.1  u_regs/read_index[9]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_bit          setup  SS           1375.9       1317.1  u_regs/read_index[9]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_select       hold   FF            149.4        153.5  u_regs/read_index[2]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_select       hold   SS            307.5        303.5  u_regs/read_index[3]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_select       setup  FF           1644.9       1616.3  u_regs/read_index[0]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_read_select       setup  SS           1375.9       1310.1  u_regs/read_index[9]$_DFFE_PP_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    rev3_write_slverr      hold   FF             70.7        101.6  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_slverr      hold   SS            144.6        204.7  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_slverr      setup  FF           1773.7       1733.6  u_regs/write_index[8]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_slverr      setup  SS           1662.4       1546.5  u_regs/write_index[1]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_term        hold   FF             70.7        101.6  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_term        hold   SS            144.6        204.7  u_regs/write_index[2]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_term        setup  FF           1797.8       1749.4  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    rev3_write_term        setup  SS           1667.7       1577.3  u_regs/write_index[3]$_DFFE_PP_/QN -> u_regs/write_resp_q[1]$_DFFE_PP_/D
    spare_g38_tie_lo       hold   FF                -         tied
    spare_g38_tie_lo       hold   SS                -         tied
    spare_g38_tie_lo       setup  FF                -         tied
    spare_g38_tie_lo       setup  SS                -         tied
    spare_g41_tie_lo       hold   FF                -         tied
    spare_g41_tie_lo       hold   SS                -         tied
    spare_g41_tie_lo       setup  FF                -         tied
    spare_g41_tie_lo       setup  SS                -         tied
    worst slack through a changed net: 34.5 ps

Where a path is new, the release 2.1 column gives the old slack between
the same points. The four ``lost_count[n][8]`` paths into read data bit 8,
which the plan keeps away from the change (``make rev3-lost-paths``):

.. code-block:: text

    net                    check  corner  release 2.1  release 3.0  start -> end
    lost_count_0           hold   FF             88.9         89.0  u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_0           hold   SS            184.9        185.1  u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_0           setup  FF            747.8        747.6  u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_0           setup  SS            573.7        573.4  u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_1           hold   FF            104.2        104.2  u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_1           hold   SS            204.2        204.2  u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_1           setup  FF            727.9        727.9  u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_1           setup  SS            552.6        552.6  u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_2           hold   FF             70.3         70.5  u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_2           hold   SS            152.3        152.7  u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_2           setup  FF            766.1        765.8  u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_2           setup  SS            586.6        585.9  u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_3           hold   FF             68.4         68.4  u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_3           hold   SS            151.4        151.4  u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_3           setup  FF            772.5        772.5  u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    lost_count_3           setup  SS            614.9        614.8  u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN -> u_regs/read_data_q[8]$_DFFE_PP_/D
    worst slack through a changed net: 68.4 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 56
     - Run 58
   * - ``clk_core`` setup at SS
     - 0 ps
     - +20.0 ps
     - +20.0 ps
   * - Hold, both modes, every corner
     - 0 ps
     - +4.7 ps (FF)
     - +4.7 ps (FF)
   * - Skew, core / half / quarter
     - 80 ps
     - 32.5 / 38.7 / 4.2 ps
     - 32.5 / 38.8 / 4.2 ps
   * - Insertion, core / half / quarter
     - 350 / 420 / 420 ps
     - 316.9 / 370.9 / 337.4 ps
     - 316.9 / 371.0 / 337.4 ps
   * - Worst crossing pair
     - 80 ps
     - 65.5 ps
     - 66.2 ps
   * - Idle standard-cell power
     - 15%
     - 3.49%
     - 3.5% (0.586 of 16.780 mW)
   * - SLVT share
     - 28%
     - 0%
     - 0%
   * - Static IR drop
     - 3% per rail
     - VDD 0.73%, VSS 0.68%
     - pass (sign-off)
   * - Export bandwidth
     - 4.0 GB/s
     - 4.00 GB/s
     - 4.00 GB/s
   * - Retire to FIFO write, no spill
     - 8 cycles
     - 5 to 6
     - 5 to 6 over 40,764 groups
   * - Coverage, lines / branches
     - 90%
     - 98.5% / 96.1%
     - 98.5% / 96.1%
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 100%
     - 86.7% / 100%
   * - DRC, LVS
     - as a stock block
     - pass
     - pass
   * - Cells added, removed, moved, resized
     - 0 (goals)
     - 602, 0, 0, 0 (its own goals)
     - 0, 0, 0, 0
   * - Nets rerouted
     - the plan's (goals)
     - 43
     - 14
   * - Power at full load
     - -
     - 68.61 mW
     - 68.61 mW (68.605)
   * - Wire length
     - -
     - 378,020 um
     - 378,225 um

Own checks on run 58: clock report, idle power, Vt mix, floorplan and scan
(used spares against the map, every free spare tied and open), scan shift
on 16 chains, four-state reset and FIFO latency all pass. Hand-off views
rebuilt from the database with the revision 3 spare map: 14 of 14 view
checks, read-back, equivalence of the hand-off netlist with revision 3's
RTL (EQUIVALENT), hand-off scan shift, trial top with 0 markers and trial
timing within 2.0 ps.

Sign-off excerpt
----------------

Run 58's sign-off run, in the order in which the checks ended:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  frozen       14 of 14 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  crossings    3 of 3 items passed, 328 s
    PASS  electrical   13 of 13 items passed, 383 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  corners      11 of 11 items passed, 385 s
    PASS  slack        36 of 36 items passed, 387 s
    PASS  rtl          6 of 6 items passed, 468 s
    PASS  grid         7 of 7 items passed, 490 s
    PASS  placement    4 of 4 items passed, 549 s
    PASS  macros       7 of 7 items passed, 550 s
    PASS  power        3 of 3 items passed, 644 s
    PASS  bench        16 of 16 items passed, 681 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  routing      6 of 6 items passed, 1081 s
    PASS  coverage     3 of 3 items passed, 1130 s
    PASS  clocks       16 of 16 items passed, 1135 s
    PASS  exceptions   3 of 3 items passed, 1136 s
    PASS  constrained  19 of 19 items passed, 1136 s
    PASS  sdc          21 of 21 items passed, 1137 s
    PASS  gatesim      24 of 24 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1296 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS centaurus_te_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

- The crossing pair skew figure moved by 0.7 ps and ``clk_half`` by 0.1 ps
  although no clock net changed. The changed nets lie beside clock wires,
  and the extraction counts their coupling. Neither figure nears its limit.
- The route keeps the old wiring of no changed net. A change that kept the
  old wiring of the nets that only gain a load, and routed a branch to the
  new pin, would have left M6 and V5 alone; the stage routes each changed
  net whole.
- The blockages of the rounds are placed from marker boxes, and their
  number grew to 18 before the whole design was clean. A plan with more
  changed nets may need more rounds than the six allowed.
