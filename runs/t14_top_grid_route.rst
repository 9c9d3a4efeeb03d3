=====================================================
T14: the top with the centred grid, to detailed route
=====================================================

Run T14 built the top on release 1.4's partition from the sources of
commit 3d825f9, the first with every correction of the hand-off review in
its flow: the scan enable tree, the fabric clock's outlying leaf, the
partitions' views with pinned early and late arcs, their early derate of
0.90 in the flow, and the centred M7 and M9 pairs of run T12. It was a
development run to see the new grid routed, and was stopped after its
detailed route, before the ECO rounds.

* Global route: no overflow, 670,119 um of wire.
* Detailed route: no violation (the router's final report is empty).
* Static drop with sign-off's own ir check on the routed database, fed at
  the required rows of both rails every 50 um (signoff/rsq_top.bumps.toml
  as committed at e27add7): 0.661% on VDD (4.63 mV at ``u_link7``) and
  0.668% on VSS (4.67 mV at ``u_link6``), against 0.68% and 0.93% in
  release 1.4. The database had its supply pins connected
  (``global_connect``) before the check, as the final stage does; the
  route's own database leaves the fill cells' supply pins open.

Not run: the final stage, the ECO rounds and every other sign-off check. A
copy of the partition's views, written after the run had started, was newer
than its synthesis, so the platform's make began the whole flow again when
it was asked for the final stage; that second pass was stopped in its route.
