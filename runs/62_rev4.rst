Revision 4 layout and sign-off
==============================

Revision 4 mends a short ``clk_core`` reset that does not reach the
``clk_half`` and ``clk_quarter`` registers, a ``sb_flush_done`` that a
one-edge ``clk_half`` reset raises with no request, and a capture start that
depends on the slice clock's gate state. It takes the beat phase from a
``clk_quarter`` toggle, so that no data path leaves a divider register, and
clocks the divider's reset synchronizer beside the divider. The RTL change
is ``eco/rev4/rtl.patch`` on revision 3's tree, the bench change
``eco/rev4/bench.patch`` (verification, Revision 4), and the design is laid
out anew by release 1.3's flow in ``build/rev4`` with the spare stage of
release 2.1 on its routed database.

Run 62 is the layout of commit ``2bdc707``: routed DEF MD5
``4d930d4e3497d0f5006b35f697f49229`` and spare database DEF MD5
``4c65f0c8d74b5b12c88331003ed2a40f``. A clean clone of commit ``612ee1c``
rebuilt both DEFs to the same sums, and its sign-off run with ``--record``
(``signoff run signoff/centaurus_te_rev4.toml --record -j 6``) wrote the
row of ``runs/signoff.csv``.

Layouts
-------

The first layout sized its outline from revision 4's own netlist, which
holds revision 2's write-back logic: 4,963 um2 of standard cells against the
frozen netlist's 4,597. The die came out at 103.90 x 187.11 um, and the
sign-off command failed the die area goal::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 19440 (at most 18740)

The outline that the specification froze is the frozen netlist's, so
``OUTLINE_CELL_AREA`` now gives that area to the sizing and revision 4
keeps release 1.3's outline and floorplan. The floorplan check judges the
starting utilization with the area that sized the outline (52.89%) and
reports the netlist's own (54.98%).

On the kept outline the spare stage's check of the routed DEF found five
router markers of the base, all on M5 between a core VDD strap and a
macro's obstruction: four spacing markers 24 nm wide along the west edge of
the first macro of each band, and a 2 nm short at the corner of another.
The sign-off deck has no macro layout and does not see them. The core
straps now keep 0.2 um from every macro (``PDN_MACRO_HALO``), and the
router's check of the next base had no marker.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst register pair (ps)
     - Sign-off
   * - own outline
     - 103.90 x 187.11
     - +90.3
     - +8.1
     - 56.0
     - die area goal, mutants, record fail
   * - release 1.3's outline
     - 102.06 x 183.60
     - +94.2
     - +8.7
     - 60.5
     - mutants, record fail
   * - with the strap halo and spares (run 62)
     - 102.06 x 183.60
     - +59.4
     - +4.6
     - 59.9
     - mutants fail, pending

The halo moved the placement, and setup fell from +94.2 to +59.4 ps on a
path of the admission bound in stage 2, still the deepest ``clk_core``
stage.

Clock report
------------

Release 3.0's report set aside the two divider registers and their pairs
(about 236 ps from the divider's reset synchronizer into the divider, and
309 ps from the divider into the falling-edge ``quarter_level``). On run
62's spare database every pair that a data path joins is judged::

    tree         registers macro pins  earliest    latest    skew   limit  verdict
    clk_core          6062         16     291.7     312.3    20.6     350  pass
    clk_half          1570         16     333.8     371.1    37.3     420  pass
    clk_quarter        171          0     333.9     339.1     5.3     420  pass
    registers ahead of the trees: 4, skew 0.0 ps (pass)
    clk_core     clk_core     yes          6        0.0  u_clocks/divider[0]$_DFF_P_ -> u_clocks/divider[1]$_DFF_P_ (pass)
    clk_half     clk_core     no        7071       59.9  u_slice2/u_fifo/read_count[4]$_SDFF_PP0_ -> u_slice2/u_asm/spare_records[5]$_DFF_P_ (pass)
    PASS clock skew and insertion delay

The report was seen to fail on its first run, on a pair that named a
macro's data pin, which has no register clock of its own (``pair names
u_slice0/u_fifo/u_mem0/u_macro, which has no clock arrival``); macro data
pins now make no pairs, and the macro clock pins are judged in their
trees. The seven scan hops into and out of the registers ahead of the
trees span up to 242.4 ps and are listed, not judged, since they carry
data only in shift mode.

Sign-off
--------

The sign-off run of the spare database in ``make signoff``'s first run
(``build/release``) and the record run in the clean clone passed every
check but two::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for centaurus_te_rev4: run once with --record, and commit it

The first ran on the bench before the restart check, the second wrote the
record. With the restart check the draw catches 25 of 30, and the miss
stands in ``signoff/pending`` with its five survivors (verification,
Revision 4). Figures of the run: setup +59.4 ps at SS, hold +4.6 ps at FF
and +19.8 ps at SS in both modes, IR drop 0.73% (VDD) and 0.68% (VSS), 0
judged DRC markers and 29,850 of the stock classes, LVS pass, 68.50 mW at
full load, coverage 98.5% of lines and 96.1% of branches, die area
18,738 um2.

Own checks on the spare database: scan shift over 16 chains and 7,807
flops with 82 spare flops left out, four-state reset, idle power 3.4%
(0.567 of 16.676 mW), 0% SLVT, the floorplan and spare check (41 groups,
worst base cell 19.83 um from a complete group), the clock report above,
and retire to FIFO write in 5 to 6 cycles.

Bench checks on revision 3
--------------------------

Each new check of the revision 4 bench fails on revision 3's RTL, run with
the revision 4 bench through a scratch design file::

    ERROR cycle 10849: core 1: first record after a domain reset has no overflow flag
    ERROR cycle 4569: phy_valid 1111 while no record may leave
    sb_flush_done at 5568 after a clk_half reset sampled at one edge (rst_half_n low from edge 5526), with no flush request since the one answered at 5440
    core 0: the first group traced at the write accepted at 9460 that sets TRACE_EN retired at 9461, expected 9462

Not run
-------

The analyses (``readback-ports``, ``cluster-hold``, ``hold-classes``,
``south-ports``, ``ir-layers``, ``drc-markers``) were not run on revision
4. The hold at FF of +4.6 ps is the flow's 5 ps routed repair margin, as in
every release since 1.3.
