Own checks on the final databases
=================================

Run on the routed databases of both levels, built by the flow of commit
``53eef0a``, by the ``make check-*`` targets of ``make signoff``.

Scan flush, partition::

  chain 0: length 1868, 1932 bits returned, pass
  chain 1: length 1868, 1932 bits returned, pass
  chain 2: length 1868, 1932 bits returned, pass
  chain 3: length 1868, 1932 bits returned, pass
  scan flush: shifted in 1 s, 36 s in all
  4 passed, 0 failed

Scan flush, top::

  chain 0: length 15496, 15560 bits returned, pass
  chain 1: length 15496, 15560 bits returned, pass
  chain 2: length 15496, 15560 bits returned, pass
  chain 3: length 15497, 15561 bits returned inverted, pass
  chain 4: length 229, 293 bits returned inverted, pass
  scan flush: shifted in 14 s, 264 s in all
  5 passed, 0 failed

Four-state reset::

  reset_vtx_part.log:reset four-state: 630 cell models in build/reset/asap7_cells.v
  reset_vtx_part.log:reset four-state: vtx_part on build/vtx_part/6_final.v
  reset_vtx_part.log:reset four-state: vtx_part: compiling
  reset_vtx_part.log:reset four-state: vtx_part: compiled in 6 s
  reset_vtx_part.log:reset four-state: vtx_part: simulated in 15 s
  reset_vtx_part.log:reset four-state: vtx_part: 22 s in all
  reset_vtx_part.log:reset four-state: PASS
  reset_vtx_top.log:reset four-state: 630 cell models in build/reset/asap7_cells.v
  reset_vtx_top.log:reset four-state: vtx_top on build/vtx_top/results/asap7/vtx_top/base/6_final.v build/vtx_part/6_final.v
  reset_vtx_top.log:reset four-state: vtx_top: compiling
  reset_vtx_top.log:reset four-state: vtx_top: compiled in 32 s
  reset_vtx_top.log:reset four-state: vtx_top: simulated in 163 s
  reset_vtx_top.log:reset four-state: vtx_top: 197 s in all
  reset_vtx_top.log:reset four-state: PASS

Floorplan and scan targets::

  check: build/vtx_part/6_final.odb meets the floorplan and scan targets
  check: build/vtx_top/results/asap7/vtx_top/base/6_final.odb meets the floorplan targets

Rule check::

  rule_check: ok    134 of 134 trunk nets routed
  rule_check: ok    0 trunk shapes above M5
  rule_check: FAIL  381 trunk shapes below M4 away from the pins, 7880 on M4-M5, 8999 pin access near a pin's global-routing cell
  rule_check: ok    0 routing blockages above M5
  rule_check: ok    0 shapes above M5, 36808 routed nets read, in all: 263319 net segment, 681196 net via, 55037 net patch, 107162 supply via, 19210 sup
  rule_check: ok    0 qualifying cells not placed
  rule_check: ok    10858 placed cells of 273 masters with 5 or more signal pins, 0 neighbours closer than 1 site (0.054 um)
  rule_check: FAIL build/vtx_part/6_final.odb (381 violations)
  rule_check: ok    106 of 106 trunk nets routed
  rule_check: ok    0 trunk shapes above M7
  rule_check: FAIL  260 trunk shapes below M6 away from the pins, 2399 on M6-M7, 6260 pin access near a pin's global-routing cell
  rule_check: ok    1133 of 1133 reserved M6 tracks (one in 4 of 4531) blocked over the whole die
  rule_check: ok    2106 of 2106 reserved M7 tracks (one in 4 of 8424) blocked over the whole die
  rule_check: ok    0 shapes on reserved tracks, 13641 routed nets read, on M6 M7: 1809 net segment, 3593 net via, 149 net patch, 145341 supply via, 635
  rule_check: ok    0 qualifying cells not placed
  rule_check: ok    2875 placed cells of 273 masters with 5 or more signal pins, 0 neighbours closer than 1 site (0.054 um)
  rule_check: FAIL build/vtx_top/results/asap7/vtx_top/base/6_final.odb (260 violations)

Flat timing (``build/flat/summary.txt``, path groups)::

  mode   corner group                     setup WNS      setup TNS     hold WNS       hold TNS  endpoints
  func   SS     clk                            16.0            0.0         17.0            0.0     129041
  func   SS     ring_clk                     9445.8            0.0         56.0            0.0        464
  func   FF     clk                           292.7            0.0         -2.5           -6.0     129041
  func   FF     ring_clk                     9650.7            0.0         20.5            0.0        464
  shift  SS     scan_clk                     4579.8            0.0         -6.7           -6.7     125282
  shift  FF     scan_clk                     4730.7            0.0        -11.5          -17.5     125282
  mode   corner group                     setup WNS      setup TNS     hold WNS       hold TNS  endpoints
  func   SS     port>part                     158.7            0.0         84.8            0.0          4
  func   SS     top>part                      143.2            0.0        170.5            0.0       1264
  func   SS     part>top                      532.3            0.0         24.6            0.0        532
  func   SS     part>part                     211.5            0.0        395.3            0.0          4
  func   FF     port>part                     305.8            0.0         26.9            0.0          4
  func   FF     top>part                      514.8            0.0         55.6            0.0       1264
  func   FF     part>top                      694.2            0.0         -2.5           -6.0        532
  func   FF     part>part                     456.9            0.0        225.0            0.0          4
  shift  SS     port>part                    4663.5            0.0         81.7            0.0          4
  shift  SS     top>part                     9369.0            0.0        170.5            0.0         16
  shift  SS     part>top                     9639.5            0.0         24.6            0.0        532
  shift  SS     part>part                    9318.7            0.0        395.3            0.0          4
  shift  FF     port>part                    4809.7            0.0         23.6            0.0          4
  shift  FF     top>part                     9662.2            0.0         55.6            0.0         16
  shift  FF     part>top                     9801.3            0.0         -2.5           -6.0        532
  shift  FF     part>part                    9564.0            0.0        225.0            0.0          4

Each check was also seen to fail on a planted bad input, as the
verification notes describe under Netlist and layout checks.
