Wire capacitance: coupling scaled by the global route's track use
==================================================================

This record covers one more attempt at the open correlation item
(``rc_fit``) on the databases of runs P7 (partition) and T7 (top). No flow
was rerun. The requirement is that the placement estimate of wire capacitance
be within 10% of extraction on 90% of the nets longer than 200 um. The earlier
estimates all scaled a length, and coupling to other nets is 47% of a long
net's extracted capacitance in the partition and 55% in the top.

Method
------

``scripts/rc_fit.py`` now reads the guides of the database after global route
(``6_groute.odb``). For every net and routing layer it takes the guide length
in each GCell (7.2 um), centre to centre, and the share of that GCell's
tracks that the other nets' guides take. The tracks of a GCell are its width
over the layer's pitch, with no allowance for the power grid, the macros or
the router's layer adjustments. A net's capacitance is modelled as a ground
term a micron of each layer plus a coupling term a micron that is scaled by
that share. Both terms of every layer were fitted by non-negative least
squares over all 23,483 routed nets of P7 against its nominal extraction
(``final.spef``). The fit was measured on the 2,032 long nets of P7, on half
of them with the fit made on the other half, and on the 3,113 long nets of
T7, of which nothing was fitted. The same model on the routed wires, with the
routed use of each GCell, bounds what any GCell-level density can give.

.. list-table:: Fitted model, run P7 (fF/um)
   :header-rows: 1

   * - Layer
     - Ground
     - Coupling at all tracks taken
   * - Metal2
     - 0.122
     - 0.178
   * - Metal3
     - 0.104
     - 0.220
   * - Metal4
     - 0.108
     - 0.172
   * - Metal5
     - 0.096
     - 0.248

The check printed::

  rc_fit: density model fitted on half the nets of build/rds_part/6_groute.odb, measured on the other half: 64.3% of 2032 long nets within 10%; not judged
  rc_fit: density model on the global routes, fitted (build/rds_part/6_groute.odb): 64.0% of 2032 nets within 10%, median 1.004; 90% within 20%; not judged
  rc_fit:   the same model on the routed wires and their own density: 69.1% within, median 1.009; not judged
  rc_fit: density model on the global routes, held out 1 (build/rds_top/6_groute.odb): 48.9% of 3113 nets within 10%, median 1.008; 90% within 28%; not judged

Figures by stage
----------------

The share of long nets within 10% of extraction is given for each estimate.
The placement and global-routing estimates are the flow's own, run on each
level's ``6_groute.odb`` with the wire RC file named. The first row is the
state before this attempt, with the table committed before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - P7, 2,032 nets
     - T7, 3,113 nets, held out
   * - Placement
     - Steiner length, earlier table
     - 50.2%
     - 41.6%
   * - Placement
     - Steiner length, table fitted from P7
     - 50.6%
     - 42.0%
   * - Global route
     - Per-layer table on the guides, table fitted from P7
     - 53.1%
     - 41.8%
   * - Global route
     - Ground and coupling with the guides' track use
     - 64.0% (64.3% on the half not fitted)
     - 48.9%
   * - Routed, bound only
     - The same model on the routed wires
     - 69.1%
     - 50.9%

A model fitted on the top itself reaches only 47.7% there, so the top's lower
figures do not come from fitting on the partition.

What limits it
--------------

The model is usable from global route on, and no stage reaches 90%. Even the
bound, with exact routed lengths and routed track use, leaves 31% of the
partition's long nets more than 10% off. The coupling of a wire depends on
whether the tracks right beside it and the wires crossing it are taken, and a
GCell's average does not tell that. Ninety percent of the partition's long
nets fall within 20% with the model, against about 30% for the global-routing
estimate. The flow therefore keeps the per-layer table, the model is only
reported by ``make rc-check``, and ``rc_fit`` stays in the pending list.

Not checked
-----------

The placement estimate was measured on the placement of the routed and the
global-routed databases, not on ``4_place.odb``, whose netlist lacks the
buffers that later stages add. The wire RC table regenerated from P7 has not
yet been through a run of the flow. The GCell capacity ignores blockages, so
the shares are relative within a level and not the global router's own usage
figures.
