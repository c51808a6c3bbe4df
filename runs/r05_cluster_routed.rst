R5: cluster routed, first sign-off and its fixes
================================================

The cluster was carried through its clock tree, global and detailed routing
and the GDS merge, with the tile's routed views (run R4).

Clock tree
----------

The step clock enters through a buffer under the north pin. An H-tree,
placed by script in the north band and the horizontal channels, reaches the
16 tile clock pins with equal wire (two column pitches and one and a half
row pitches, about 227 um). The tile's insertion, read from its slow view,
is 222.6 ps at the slew that the H-tree gives the pin, and the top's
registers are balanced to it. The SRAM clock pins are disconnected during
the tree build and joined to the register tree afterwards. Arrivals at SS
after the tree (placement estimate)::

                                  min     mean    max   spread (ps)
  tile clock pins (16)          295.1   295.8   296.4     1.3
  tile registers (insertion)    517.7   518.4   519.0     1.3
  top registers (3,156)         531.8   538.5   547.6    15.8
  SRAM clock pins (5)           544.5   563.9   571.7    27.2

A first version listed only the tree's leaf nets to the tree builder. The
gated branches were then not balanced (top registers spread over 279 ps) and
hold repair ran out of buffers, so the tree builder now builds the whole
tree with the H-tree cells fixed.

First whole sign-off
--------------------

The first whole run was stopped before its layout and deck checks ended.
Its failing lines::

  FAIL crossings   unlisted/func: 3080 crossings with no [[crossing]] entry
  FAIL electrical  port_buffers: 54 ports meet logic with no buffer or pad
  FAIL slack       setup/func/SS: -0.038209 ns, g_tile[7].u_tile/result[19]
                   to ic_out_data_q[115]; 2 of 18376 endpoints miss

- The crossings are the ring handshake, its held fields, both reset pins
  and the reset views sent back to the step domain. They are now listed in
  the cluster's configuration with their schemes.
- The cluster's ports are now buffered as the tile's are.
- The failing path runs from tile 7, at the east edge, across the array to
  the west-edge output register through a chain of 18 BUFx2 repair buffers.
  The repair had put 17,090 buffers on the top at global route and 4,158 at
  placement, almost all against crosstalk on nets over the tiles, which no
  limit asks for. With those cures turned off in the repair, the top ends
  with 17,465 buffers and inverters instead of 43,716 and the routed setup
  slack at SS is +71 ps. A scripted ECO stage on the routed database
  repairs what is left (one slew violation and hold at FF), rerouting only
  the changed nets.

========================== ============== ==============
Figure                     First route    After fixes
========================== ============== ==============
Setup WNS, SS func         -38.2 ps       +78 ps
Hold WNS, FF func          +8 ps          +12 ps
Unbuffered ports           54             0
Buffers and inverters      43,716         17,465
Clock skew / port skew     n/a            32.4 / 16.6 ps
Router violations          0              539 (see R6)
========================== ============== ==============

The last column comes from sign-off runs of the slack, electrical and
clocks checks only. With fewer buffers the placer packed cells into the
crossing of horizontal channel 2 with the vertical channel between tile
columns 0 and 1, and detailed routing left 539 violations there. Run R6
deals with it.
