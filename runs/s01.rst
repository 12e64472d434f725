.. ===========================================================================
.. s01.rst: first whole sign-off of the routed base
.. ===========================================================================

=========================================
Run s01: First Whole Sign-off
=========================================

``signoff run signoff/rmsc.toml`` was run on the routed base of run r02
(RTL b715ee3, flow 2dd23c3) in both modes at the slow, typical and fast
corners. It took 37 minutes. The verdict was FAIL, but every check except
two passed all of its own items. The rest failed only because their rows
in ``signoff/pending`` had been written before the layout existed and
nothing failed under them any more.

.. code-block:: text

   OPEN  structure    4 of 6 items passed, 130 s
           fail constant_output: 2 constant outputs not listed ...: s_axil_bresp[0], s_axil_rresp[0]
           fail unread_input: 8 unread inputs not listed ...: s_axil_araddr[0], s_axil_araddr[1], ...
   OPEN  electrical   12 of 13 items passed, 624 s
           fail port_buffers: 50 ports meet logic with no buffer or pad between: axil_rst_n, rst_n, ...
   PASS  slack        36 of 36 items passed, 634 s
   PASS  clocks       16 of 16 items passed, 1462 s
   FAIL  drc          3 of 4 items passed, 2188 s
           fail pending/*: nothing fails under the pending row rmsc:drc: remove the row
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s

The two real findings were fixed as follows. The constant bits and unread
inputs follow from the register map, so they are listed under ``[[allow]]``
with that reason. The 50 ports without a buffer were the resets and most
AXI4-Lite inputs, which met their first gate directly, so detailed
placement now puts a buffer on every switching port (commit 9ab5666), and
the flow was run again as run r03.

The main figures of this run are listed below.

================================  ===========
Figure                            s01
================================  ===========
setup slack, SS                   +58.6 ps
hold slack, FF                    +6.6 ps
clock skew / port skew            30.5 / 17.4 ps
clock slew at TT                  34.9 ps
IR drop                           1.83% (11.5 mV)
power, workload                   122.7 mW
DRC markers / router markers      0 / 0
lines / branches covered          99.8% / 99.4%
mutants caught (all / control)    96.7% / 90%
================================  ===========

The rtl check proved all but 2,057 of 48,603 compare points, the products
of the normalizing multiplies, which rest on 20,000 random cycles as the
check allows. DRC ran on 219 of the die's 1,092 windows, as the sign-off
draws them, and 80,794 markers in the 14 rules that stock blocks break are
not judged. The macros are black boxes with their LEF pins in DRC and LVS.
