.. ===========================================================================
.. s32.rst: make signoff-released against release 1.6
.. ===========================================================================

===================================================
Run s32: make signoff-released against Release 1.6
===================================================

Commit d9acbb3 moves the reference of ``make signoff-released`` from
release 1.4 to release 1.6 (commit bd0c52c): the 262 input files that
``make release-inputs`` lists from that commit, and the six revisions'
routed DEFs from ``runs/release_1.6.sha256``. ``make signoff-released
THREADS=8`` ran on commit d9acbb3 in the clone and build folder of the
release run s30, whose stage stamps held, so no stage was built again. It
ran the own checks of the six revisions, signed off the four-pass pass
and top whole without ``--release``, ran the hierarchy's own checks and
made the comparison. It ended with exit status 0 after 1,027 s, with no
make warning in its log.

.. code-block:: text

   SIGNOFF PASS rmsc_p4_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Released inputs against release 1.6:
   262 files equal
   Routed DEFs of the six released revisions against release 1.6:
   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/grade/6_final.def: OK
   build/compact/6_final.def: OK
   build/spare/6_final.def: OK
   build/metal/6_final.def: OK
   Routed DEFs of the four-pass derivative:
   252a29b836505d4ca46c0755b518f895f92b6e8b137e30d72888f844414f6358  build/p4_pass/6_final.def
   85f0576a4d60de5d7199e53ec9d0ac2fbd9feae27f6dd1de9982492727d836cd  build/p4_top/6_final.def
   EXIT 0 after 1027 s

The own checks pass 183 of 183 on the six revisions and 30 of 30 on the
hierarchy.

The comparison was seen failing on the same build against the old
reference of release 1.4, before the move: 18 of its 254 input files and
all six routed DEFs differ (``sha256sum -c`` on
``runs/release_1.4_inputs.sha256`` and ``runs/release_1.4.sha256``).

Not checked
===========

The run was made on a build folder that an earlier run had filled, not
from a clean checkout, so it shows the comparison and the sign-offs, not
a rebuild. Run s30 rebuilt the same layouts from a clean checkout.
