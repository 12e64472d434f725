.. ===========================================================================
.. d03.rst: own checks of the four-pass hierarchy
.. ===========================================================================

===============================================
Run d03: Own Checks of the Four-Pass Hierarchy
===============================================

``make p4-own-checks`` judged what the sign-off does not judge at a
hierarchy, on the routed layouts of runs d01 and d02 and on the sign-off
runs s18 and s19, with the checks of commit 97e53fd. All 30 results pass, in about 7 minutes, most of it the eight
timing sessions, which run side by side.

Flat timing
===========

The top's netlist and SPEF and the pass's netlist with its SPEF under each
of the four instances were timed flat in OpenSTA, one mode and corner a
session, with the top's constraints and the passes' macro derates. The
same sessions with the passes' timing views stand for the top's sign-off.

======  ======  ==========  =========  ==========  =========
Mode    Corner  Flat setup  Flat hold  View setup  View hold
======  ======  ==========  =========  ==========  =========
func    SS      +15.7       +37.4      +12.7       +37.4
func    FF      +246.5      +13.8      +242.8      +14.2
shift   SS      +3,741.0    +37.4      +3,741.0    +37.4
shift   FF      +3,853.8    +13.8      +3,853.8    +14.2
======  ======  ==========  =========  ==========  =========

The flat hold at FF is 0.4 ps below the top's view-based figure, because
the worst hold path lies inside a pass, which the view leaves out. On the
paths through each pass's stream and scan pins the views are at most
3.8 ps more optimistic than flat timing (hold into pass 0's ``scan_in``,
from the top's scan input port), against a bound of 5 ps, and on every
stream pin within 0.6 ps.

Budgets
=======

The pass's budgets were held against the flat arrivals, each counted from
the mean clock arrival at the registers of the level that owns the other
end.

=====================================  =========  =========  =========
Figure                                 SS         FF         Budget
=====================================  =========  =========  =========
latest arrival at a pass input         181.7 ps   98.2 ps    200 ps
earliest arrival at a pass input       39.4 ps    15.1 ps    0 ps
time the receiving level takes         573.2 ps   313.3 ps   800 ps
=====================================  =========  =========  =========

The latest input arrives at pass 0, from the seed's registers in the west
end, and the earliest at pass 2 at FF, 15.1 ps, as the plan estimated.

Other results
=============

.. code-block:: text

   ir_top_at_passes             drop_pct=0.001                 0.25   PASS
   ir_sum                       drop_pct=1.623                 2.5    PASS
   m7_assembled_grid            pass_tracks_off_grid=0         0      PASS
   m7_assembled                 shapes_on_reserved=0           0      PASS
   levels_utilization           utilization_pct=52.71          70     PASS
   levels_slvt_share            slvt_pct=17.42                 28     PASS
   levels_scan_chains           spread_pct=0.41                2      PASS
   scan_shift                   failing_chains=0               0      PASS
   reset_unknowns_rtl           unknown_samples=0              0      PASS
   reset_unknowns_flat_synth    unknown_samples=0              0      PASS
   reset_unknowns_flat_final    unknown_samples=0              0      PASS

The top feeds each pass along the M9 straps that it draws over the pass's,
so its drop at the pass pins is 6 uV (0.001%), and the sum with the pass's
own drop is 1.62%. The 2,244 reserved M7 tracks of the die hold none of the
41,845 M7 shapes of the assembled layout, and each pass's 459 tracks lie on
the top's grid. Over both levels 135,046 logic cells fill 52.7% of the
top's core with the macros and taps, 17.4% of them SLVT. The 16 chains hold
1,208 to 1,213 of the 19,355 scan flops, and the scan shift and four-state
reset runs on the flattened netlists pass.

The released block's clock spread check was tried on the top's clock
report and failed to read it, because it expects the 16 macros of the
flat block. The top's clock balance is judged by the sign-off's clocks
check (run s19) and reported against the passes in
``reports/final_pass_clocks.txt``, so that check is not run on the
derivative.

Not checked
===========

The budgets were judged at SS and FF, not at TT. The four-state reset run
samples the top's control outputs only, as in the released block.
