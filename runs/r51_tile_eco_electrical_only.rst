R51: the tile ECO without setup sizing (stopped)
================================================

A second trial of the tile ECO stage of R49, on a copy of R42's routed tile (``6_route.odb``) in the
separate work tree, six threads beside the sector runs R50 and R52. R49 left the detailed router at
5,201 markers after ten iterations with 1,620 nets to route again, most of them on the 511 cells
that its setup sizing had upsized. This trial kept the electrical repair on extracted wires and the
scan-hop buffers and took the setup sizing out, so that fewer nets lose their wires. Hold repair
stayed (nothing to repair at ff, +0.090 ns). The script is on the branch ``tile-eco-trial``; main's
tile flow is unchanged.

=============================================== ==========================================
Step                                            Result
=============================================== ==========================================
Electrical repair on extracted wires            119 cells resized, 146 buffers in 180 nets
Scan hops over 50 um                            22 buffered
Setup at ss in the flow's mode, cuts detached   -1.184 ns (TNS -87.3), as before the trial
Legalization                                    168 cells added, 496 nets to route again
Detailed route (six threads)                    24,399 markers at the first iteration, then
                                                11,768, 9,879, 8,036, 6,766, 5,665, 5,268
                                                and 4,947 after eight (about 67 minutes);
                                                stopped
=============================================== ==========================================

The markers of the fourth iteration were shorts (met1 4,063, met2 2,063, met3 371, met4 42) and
spacing (met1 701, met2 565, met3 218), the same mix as R49's.

Outcome
-------

With a third of R49's nets the router started with about two thirds of its markers and fell by 6
to 15% an iteration, about as slowly. The count of rerouted nets is not what holds the router
back: on a tile that routes at 77% of its capacity on met1 to met4, any few hundred new wires land
in full gcells. The tile's slew and capacitance misses and its long scan hops therefore have to be
repaired before the first detailed route, in the global route stage: a last electrical repair after
the antenna repair there, with a margin that covers the 26 to 51% by which the flow's wire model
reads under sign-off's extraction, and buffers on the scan hops. That needs a tile rebuild from the
global route stage (about six hours), which this trial did not run.

Not run
-------

The detailed route did not finish: no routed result, no antenna round, no sign-off.
