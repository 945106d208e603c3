R42: the release run from an empty build folder
===============================================

The build host was replaced again, so every database was rebuilt from
committed files in an empty ``build/``. The tile's stages ran from 574ec81;
the commits after it change only the sector (its RTL, constraints and back
end) and documents, so the tile's inputs, and with them every tile stage's
signature, are those of the release commit.

Sector back end before the run
------------------------------

Two changes went in while the tile was routed. Both were tried on a trial
sector built on the tile's clock-tree database (its views written with
parasitics estimated from placement, in a build folder of its own). The trial
sector is not the release sector, and its figures only judge the changes.

Clean stage. A new stage (``flow/sector/clean.tcl``, database ``6_clean.odb``)
sits between the route stage and finishing. It puts antenna diodes on the
routed wires and lets the detailed router route only the nets that they join,
on their own global-route guides. The route stage's own rounds began with a
fresh global route, rerouted the whole sector and left shorts at the tile
corners (R39). It then takes the wires off the nets of any router marker that
is left, such as R41's met5 short above ``u_tile_sw``, and routes them again,
in a second round together with the nets whose pins span a box within 10 um of
the marker.

==================== ============ ======= ======== ==========
Trial sector          Antenna nets Markers Unrouted Minutes
==================== ============ ======= ======== ==========
After the route stage 121          0        0        --
Antenna round 1       20           0        0        14
Antenna round 2       8            0        0        8
Antenna round 3       7            0        0        7
Antenna round 4       3            0        0        7
==================== ============ ======= ======== ==========

The stage keeps two rounds for time. A marker planted in the trial's report
(a met5 box on a net that reaches a south pin of ``u_tile_sw``) was cleared
by the first marker round in 3 minutes, and a report with an unreadable box
stopped the stage. In an earlier trial of the first round alone, the flow's
timing of the trial sector (func, extracted) moved as follows::

    before:  setup ss: WNS -0.959 TNS -90.792    hold ff: WNS -0.073
    after:   setup ss: WNS -1.135 TNS -107.328   hold ff: WNS +0.023

and the slew pins over 1.5 ns at ss fell from 27 to 12.
