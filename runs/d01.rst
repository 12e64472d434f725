.. ===========================================================================
.. d01.rst: first layouts of the hardened pass and its budgets
.. ===========================================================================

=====================================================
Run d01: Hardened Pass, First Layouts and Budgets
=====================================================

The pass ``rmsc_p4_pass`` was synthesized from the derivative's RTL and
laid out in its slice of the top by ``make p4-pass`` at 8 threads
(commits baec5b9 and a6d08c1). Synthesis gave 26,022 cells of 3,355.9 um2,
20.1% of them SLVT, and 4,323 flops. The outline is 88.128 x 293.76 um,
1.728 um narrower than the 89.856 um slice (specification, section 17.4).

Three things were mended before the layout reached its views.

The first floorplan put the core on the die edge on every side, so the
rails of the lowest and highest rows lay half outside the die. The VSS
rail of the south channel's row then reached no strap, and the grid check
stopped the floorplan:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 2 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core keeps the base's 2.16 um margin north and south, and the rows run
the full width, since the west and east edges face the top's routing gaps.

With 150 ps in and 850 ps out (the plan's first figures) the output
registers had 120 ps for their clock-to-output after the uncertainty. At
the clock tree one path failed, from a shadow register clocked 32 ps
after the mean to a configuration output:

.. code-block:: text

   Startpoint: shadow[14]$_DFFE_PP_
   Endpoint: out_cfg[38] (output port clocked by clk)
          212.7  212.7   clock network delay (propagated)
     2   66.9  279.6 v shadow[14]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
         180.8 1180.8   clock network delay (propagated)
       -850.0  317.4   output external delay
                -1.3   slack (VIOLATED)

The input logic is light (enables and window multiplexers), so the budgets
became 200 ps in and 800 ps out, which add up to the period, and the input
delay still covers the sending pass's clock-to-output and the gap wire.

The first whole sign-off failed only ``sdc`` and ``record``:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 137 s
           fail driver/func: clk: no set_driving_cell for both edges, min and max
           fail driver/shift: clk: no set_driving_cell ... in_cfg[0], in_cfg[10], ... and no [[timing.port]] gives its driver

Every input, ``clk`` included, now has a driving cell in the pass's own
constraints, and the configuration names the driver in both modes. The
timing views are written without driving cells, as before. The figures
of the layout before and after are listed below.

==================================  ==================  ==================
Figure                              150 / 850 ps        200 / 800 ps
==================================  ==================  ==================
setup WNS at SS, clock tree stage   -1.3 ps             +23.4 ps
setup WNS at SS, routed             not routed          +47.5 ps
hold WNS at FF, routed              not routed          +13.8 ps
cells, routed                       not routed          31,030
SLVT share                          13.9% at the tree   18.67%
utilization                         not routed          60.04%
register clock arrival, SS          180.8 ps (mean)     217.3 ps (mean)
==================================  ==================  ==================

The register arrival rose by the driving cell that the constraints now
put on ``clk``. The timing views, written without it, give an insertion
delay of 213.5 ps at SS (mean of the least and greatest clock tree path at
the view's smallest slew).

The IR drop of the pass was judged on this first layout, with its supply
fed along its nine VDD and nine VSS straps: 1.62% (10.2 mV), within the
pass's share of 2.25%. The sign-off's IR check needs an extracted layout,
so the placed layout could not be judged on its own.

Not checked
===========

The DRC deck ran on 54 of the pass's 270 windows. Routing took 13 s with
no violation in the router's own check.
