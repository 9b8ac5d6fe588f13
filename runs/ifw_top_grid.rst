The top's power grid and static drop (run grid-1)
=================================================

In run full-1 sign-off's ir check read 11.0% on VDD and 13.4% on VSS
against the top's 1.5%:

::

   drop/VDD fail 11.007 % (at most 1.5), 77 mV at u_lane1 (308.88, 131.6)
   drop/VSS fail 13.417 % (at most 1.5), 93.9 mV at u_lane0 (192.24, 131.6)

The worst points were the lanes, and each lane read differently (VDD 62.9
to 77.0 mV, VSS 68.2 to 93.9 mV). The check feeds a partition at the
middle of each of its supply pins. The lanes' pins are 32 nm M6, about
11.9 ohm a micron. The M7 straps came every 8.64 um, and the lane pitch is
13.5 strap pitches, so the nearest strap of a net lay 1.08 to 5.4 um from
a pin's middle depending on the lane. At 1.75 mA a pin, that alone gave 20
to 45 mV. The rest was the thin grid above: M8 1.6 um every 21.6 um and M9
1.6 um every 41.5 um per net, fed at one point a bump. The band's cells
read up to 5.7% (VDD) and 6.2% (VSS), highest in the west where the
ingress port registers sit.

The VDD to VSS short of the unfinished route runs through signal nets. The
drop analysis builds each supply net from its special wires and the cells'
supply pins only, so the short changed nothing: our own run of OpenROAD's
solver on the same database gave 10.84% and 13.27%.

All 19 V6 spacing hits of full-1's DRC sample lie on signal nets. 16 are
pairs of the router's single-cut VIA67s 64 nm apart on one net, a
one-track jog through a short M7 piece inside a supply M7 strap (nets
``_06503_``, ``net21598``, ``net26016``, ``clknet_0_u_bus2.band_data_clk``
and others), and 3 are that clock net's via beside the grid's M4-to-M7
stack at (167.4, 11.87). The grid's own arrays at a 0.078 um cut pitch
stand 46 nm apart. The hits go with the unfinished detailed route, not
with the grid.

Changes (``flow/top_grid.tcl``):

- Lanes: each lane is reached by via columns, a V6, M7 pad and V7 stack
  on every supply pin, VSS and VDD in turn, one at the middle of the pins
  and the others every 8.64 um from it, so the middle is fed through 7
  cuts for both nets. pdngen's M7 straps stay off the lanes.
- M8: 1.68 um straps over the lane pins, every 2.688 um.
- M9: 1.9 um straps, 20 pairs to a lane pitch.
- M7: a pair every 8.64 um off the lanes, one pair astride STA's centre.
- M3: straps 1.08 um apart (2.16 before).
- M4: VSS stripes 2.16 um above VDD.

The sources (``flow/power_sources.tcl``) are 16 um bump pads on a 40 um
array, VDD and VSS in a checkerboard. Each pad is fed at every crossing of
its own net's M9 and M8 straps under it. The full-1 grid cannot take this
array: 17 of 40 VDD pads and 27 of 40 VSS pads have no M9 strap of their
net.

All figures use full-1's power (191.2 mW, partitions at 31.888 and
48.702 mW), on a copy of full-1's routed database with its supply wires
rebuilt by the new grid. Steps 1 to 5 come from our own run of OpenROAD's
solver, and the first and last rows from sign-off's ir check (``--only
ir``).

.. list-table::
   :header-rows: 1

   * - step
     - VDD % (worst)
     - VSS % (worst)
   * - full-1 grid and sources (sign-off)
     - 11.007 (u_lane1, 77.0 mV)
     - 13.417 (u_lane0, 93.9 mV)
   * - 1: 16 um pads at full-1's bump spots
     - 9.33 (u_lane3)
     - 9.33 (u_lane2)
   * - 2: via columns, M8 over lane pins, dense M9, STA pair; 40 um bumps
     - 1.13 (band, 178.4, 59.1)
     - 1.22 (channel, 364.5, 104.8)
   * - 3: M3 straps 1.08 um apart
     - 1.01 (u_lane0)
     - 0.96 (u_lane1)
   * - 4: M8 1.68 um, M9 1.9 um
     - 0.91 (u_lane0)
     - 0.86 (u_lane1)
   * - 5: M4 stripe phase (band top 6.10 to 5.44 mV)
     - 0.91 (u_lane0)
     - 0.86 (u_lane1)
   * - final (sign-off)
     - 0.889 (u_lane0, 6.23 mV)
     - 0.842 (u_lane1, 5.90 mV)

::

   drop/VDD pass 0.88943 % (at most 1.5), 6.23 mV at u_lane0 (192.24, 131.6)
   drop/VSS pass 0.84229 % (at most 1.5), 5.9 mV at u_lane1 (308.88, 131.6)
   sum        worst partition and top  -   1.363    2.000    pass

Steps 2 to 5 were measured with the lane cuts drawn at zero size (a slip
of the regridding script, found from the cut count); the solver counts
cuts the same either way, and the final run is at true size. With every
M9 node held ideal, the lanes still read 2.3 mV (mostly the middle
column's V6) and the worst band and channel cells 4.0 and 5.35 mV. With a
50 um bump array the top reads 1.07 to 1.15% by our solver.

The grid takes 143 of the 1,687 M7 tracks over a lane (275 before) and
about 13% of the M3 tracks in the band, channels and east region (7%
before). M8 and M9 carry power only. The 40 um bump pitch is our
assumption of what the chip gives this block; the integration notes ask
the chip team to confirm it.

Not checked on the new grid: full DRC, the router's rule check, LVS and a
routed layout. The kit's DRC deck ran on six windows of the regridded
copy and found no V6, V7, V8, M7, M8 or M9 rule beyond the classes that
stock blocks break. The figures rest on full-1's power and placement,
before the RTL change of 4faf9c8, and the IR budget row uses full-1's
partition figures.

The M3 straps of step 3 went back to 2.16 um apart for each net after
the top's legaliser could not place the merge fence's cells with them at
1.08 um (runs/ifw_top_place.rst, fence-6). Step 3 took 0.12 and 0.26
points off the drop, so the committed grid is expected at about 1.0% to
1.1%; it has not been measured.
