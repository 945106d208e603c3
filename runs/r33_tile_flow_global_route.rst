R33: the tile's repaired flow at global route on the final patterns
===================================================================

``make tile-global`` at cbb1dc9 from an empty build folder: the final
connection patterns (R30's variant d) with the stage changes that landed after
R31. The place, clock-tree and global-route stages now run ``repair_design``
with the loop cut cells attached and timing repair with them detached, every
switching port has a ``buf_4``, ``and2_0`` is barred from synthesis, the clock
stage splits wide leaves and pads early gates, and a met1 band runs along each
die edge. Four threads a stage; the run stops at global route.

The global route has no overflow::

    Total           279538        212648           76.07%             0 /  0 /  0
    electrical repair, setup ss: WNS -1.183 TNS -57.500
    after repair, setup ss: WNS -0.894 TNS -22.940
    after repair, hold ff: WNS 0.106 TNS 0.000
    global route, corner tt: register clock pin slew worst 0.093 ns at cfg_out_addr[0]_reg/CLK,
        0 of 2659 over 0.150 ns
    global route, corner ss: insertion delay 2.762 ns (mean clock arrival over 2659 registers),
        367 on port paths, farthest +0.187 ns at rdbk_pass_data[27]_reg/CLK

============================== ================== ==================
Figure at global route         R30 d              R33
============================== ================== ==================
Usage, overflow                77.22%, 0          76.07%, 0
Setup at ss after repair       -0.679 ns          -0.894 ns
Hold at ff                     +0.104 ns          +0.106 ns
Cell area over the core        46.2%              48.7%
Slew and capacitance at ss     not checked        none over, cut cells attached
Clock slew at tt               not checked        93 ps worst (limit 150)
Port registers from the mean   not checked        +0.187 ns at ss (limit 0.3)
Antenna nets                   --                 281
============================== ================== ==================

The worst path still starts at a south track input (``trk_s_i[16]``) and ends
at a cluster 0 register. The port buffer on every track input adds its delay
to that path, which costs about 0.2 ns against R30 d. The cells now cover
48.7% of the core before any diode, so the antenna rounds will take the tile
towards the top of the 48% +/- 2 band.

Slew, capacitance and the clock figures are estimates on global-route wires.
Not run: detailed routing, extraction and sign-off.
