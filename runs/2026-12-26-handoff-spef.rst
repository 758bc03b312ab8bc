=====================================================
handoff-spef: the delivered parasitics and the models
=====================================================

Cause
-----

The hand-off SPEF came from the layout tool's own extraction of the routed database, while sign-off and the
flow's routed timing extract with OpenROAD, the kit's rules and the via resistances of the kit's
``setRC.tcl``. On the release build of a1ca228 the two disagreed. Summing the ``*D_NET`` totals of the
89,833 nets::

    layout tool's SPEF (sftd_slow.spef)   118.65 pF
    sign-off's SPEF (parasitics/SS.spef)  108.25 pF

The timing models of ``func`` are written from the delivered SPEF, so they carried the difference. A model
written from sign-off's SPEF in the same session script, compared arc by arc with the delivered one (first
table entry of each arc, new minus old):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - FF
   * - Clock to output (364)
     - -17.0 ps (``apb_rdata[24]``) to +8.4 ps (``fwd_data[10]``)
     - -6.4 ps to +7.5 ps
   * - Input setup (337)
     - -41.9 ps (``apb_addr[2]``) to +1.5 ps
     - -17.4 ps to +0.1 ps
   * - Input hold (296)
     - -1.5 ps to +16.3 ps (``apb_addr[2]``)
     - -0.2 ps to +6.9 ps (``apb_addr[2]``)

The delivered FF model therefore asked up to 6.9 ps less hold at the APB address inputs than the signed-off
parasitics give, which the top level would not see until it timed the block flat.

Fix
---

``flow/write_spef.tcl`` now runs in OpenROAD: the kit's LEFs, the slow Liberty files for their units, the
final DEF, ``setRC.tcl`` for the via resistances, and ``extract_parasitics`` with the kit's rules. The
Liberty models and the SDC read-back checks take the new SPEF.

Result
------

``make handoff`` on the rebuilt layout (the flow at 702acc1, whose final DEF is byte-identical to the release
build of a1ca228)::

    diff of sftd_slow.spef and sign-off's parasitics/SS.spef, date line aside: no line differs
    check_liberty: 353 port bits in 2 timing models, with paths through each
    check_sdc: sftd_func.sdc read with no unmatched object
    check_sdc: 33183 slack lines compared, 0 differ

The slow model from the new SPEF equals, byte for byte, the one written from sign-off's SPEF in the comparison
above. In the release build (release-3, bae4945) the hand-off SPEF again differs from sign-off's own SPEF only
in its date line. Flat timing of a top with the block was not run, since no top level exists in this project.
