.. ===========================================================================
.. 025-top-lanes.rst : what the spine carries, and buses in lanes over the banks
.. ===========================================================================

========================================================================
Run 025: what the spine carries, and the top's buses in lanes over banks
========================================================================

1. Setup
========

This run starts from main at commit 1723ce3 (row A, run 024 row E):
the long nets kept to M6 and M7, placed at -89.0 ps. Every row was made
by ``make place-llc_slice`` on 7 or 8 threads from a clean top build on
the routed bank's abstract; row F's default draw came out the same to
the picosecond on 7 threads (a side tree) and on 8 threads (main at
commit 4e86f03). Rows marked with draws were also placed with the
placer's random seed at 2 and 3 (the default draw first), as in run 024.
WNS is in ps and TNS in ns at the slow corner. Each placed database was
taken through a global route alone (the platform's layer adjustment of
0.25, 30 congestion iterations) by a script kept outside the
repository, as in runs 023 and 024. "Overflow" is the router's final
total, "over 115%" the tracks that the router counts above 115% of what
detailed routing can fill, and "route WNS" the slow-corner slack with
the wires estimated from the global route.

2. What the spine carries
=========================

The horizontal guides of row A's global route on M2, M4 and M6 inside
the spine, between x = 200 and 650 um (under columns 1 and 2, where it
overflows), add up to 507,963 um: about 1,130 wires side by side on
average, where the spine's 10.8 um hold about 320. Each net's share was
traced to the register or port that drives it, through buffers and the
inverters behind the scan flops' QN outputs, and a net driven by logic
was named by the registers at its inputs and at its loads:

=================================================  =======
Source of the spine's horizontal wire              Share
=================================================  =======
return column registers, to the response queue     about 21%
and port (with the merge gates)
memory interface: writeback column and half        about 21%
registers, fill copies
lookup write data: port and retry beats to the     about 19%
four column copies
crossing bus, both stages and their inverters      about 17%
everything else                                    about 22%
=================================================  =======

The crossing bus has no logic and needs nothing in the spine but passes
through it, and the write data crossed the spine twice, as the port beat
and the retry beat, because each column copy made the select itself.

3. Rows
=======

=====  ===================================================  ========  =======  =========  =========  ========
Row    Change                                               WNS       TNS      Overflow   Over 115%  Route
                                                                                                      WNS
=====  ===================================================  ========  =======  =========  =========  ========
A      commit 1723ce3 (run 024 row E)                       -89.0     -5.5     1,344,952  1,132,866  -822.5
B      A, write beat chosen once beside the port and        -276.9    -51.6    1,111,891  889,386    -1073.3
       retry registers (RTL)
C      A, crossing bus stages held in the channels east     -502.0    -268.9   1,264,808  --         -1331.1
       of columns 0 and 2, pins spread over the west and
       east edges
D      B, crossing bus in lanes (see below); draw 2         -280.0    -135.9   476,310    251,724    -890.3
                                                            -223.3    -81.4    413,453    222,765    -755.3
E      D with lanes of an earlier form, and the             -209.6    -105.5   915,826    567,939    -832.9
       writeback halves and merge, and both fill copies,
       in lanes in channels 1 to 3 over the south row
F      D, response queue in lanes in the channel between    -314.0    -46.0    567,538    409,441    -898.5
       columns 2 and 3, half of each entry over each row;   -66.1     -4.3     579,496    421,876    -750.0
       draws 2 and 3                                        -102.6    -5.6     351,701    195,124    -635.4
G      D, response queue in lanes over the north row only;  -141.2    -22.5    844,572    664,324    -773.0
       draw 2                                               -162.5    -25.8    844,408    659,590    -936.4
H      F, writeback halves, merge, port and skid registers  -316.5    -151.8   843,472    523,929    -947.2
       and both fill copies in lanes over the south row,
       clear of the unit regions there
I      F, each bit's return merge gate held at its queue    -330.8    -238.5   836,223    509,900    -1058.5
       lane; draw 2                                         -394.3    -296.8
J      F, the scoreboard's search point kept as a mask of   -52.2     -1.5     558,296    399,828    -843.3
       the slots after the last pick (RTL); draws 2 and 3   -58.0     -4.5     631,400    468,950    -799.5
                                                            -38.2     -1.5     562,327    403,967    -715.4
K      J, each bank's writeback ready worked out for both   -40.2     -0.4     532,383    376,065    -728.9
       values of the port's leave (RTL); draws 2 and 3      -119.7    -15.8    505,071    347,292    -799.1
                                                            -91.2     -7.3     557,272    394,195    -767.3
L      J, the eight writeback ready registers left free of  -130.5    -10.9
       the column anchors; draws 2 and 3                    -33.9     -1.5
                                                            -4.4      -0.01
M      J, writeback ready counted as if no beat left the    -14.7     -0.08
       port in the cycle (RTL); fails the bench; draws 2    -33.7     -0.4
       and 3                                                -85.8     -13.1
=====  ===================================================  ========  =======  =========  =========  ========

Row J is committed (7c3b960 for B's RTL change, 4e86f03 for the lanes,
8077963 for J's RTL change) and was made again from the committed state
with the same figures. Row F was the committed state before row J
(section 4).

Row B's RTL change makes the select of the lookup write data once, with
its eight 32-bit copies of the select register, next to the port and
retry registers, so a single 256-bit beat runs along the spine to the
four column copies. The top's bench passed all sixteen items on it with
2.000 cycles per line. Its placement moved by the draw, as any change
of one unit did in runs 020 to 024, and it is kept for its route.

Row C is run 023's row B on row A: the stage registers were held in the
channels, but the legalizer pulled them back into the stage regions of
the spine that the floorplan still gave them, and the repair strung the
stage-to-stage path over 1,605 um.

The lanes of row D give each of the crossing bus's 513 bits a height
over one of the bank rows, shared by its pins on the west and east
edges, its stage 1 register and a BUFx12f in the channel at the west
edge, a BUFx12f in the channels east of columns 0 and 2, the inverter
between the stages (made an INVx8) in the centre channel, and its stage
2 register in the channel at the east edge. The stages leave their
spine regions. The cells are locked on legal sites before the first
global placement, and the four 210 um wires between the repeaters are
marked do-not-touch. Without that mark the placement's and the repair's
buffering set buffers on those wires, which could stand only in the
channels or the edge strips, and the stage-to-stage path ran 1,798 um
with 36 buffers (-300.6 ps). With it, the path has no repair buffer and
left the worst groups. At placement, the loads at the far ends of the
wires that the lanes' BUFx12f drive see 132.8 ps of transition on
average and 145.3 ps at worst (1,540 loads, row F's default draw), under
A0's limit of 160 ps and over B0's 110 ps.

Row E put the writeback path and the fill copies in lanes as well. Their
port and skid registers then stood along the south edge strip, 4.8 um
tall, and that strip overflowed (53,986 of the router's horizontal
congestion count, where row A had none); the change was not carried on.

Row H is row E's idea on row F, with the port and skid registers in
lanes too, kept out of the unit regions of the south channels, which
left them only the channel between columns 0 and 1 above 63 um. The
fill input path then ran 1,086 um of cell hops (-316.5 ps at 284
endpoints), and the route gained nothing. Row I held the gate that
merges the four column registers of each bit (265 of the 267 bits) at
that bit's queue lane, so that the return wires could leave the spine
at their columns; the return path to the port grew by the detour
(-325.6 ps at 255 endpoints) and the overflow did not fall. Neither was
kept.

Row G held the whole response queue over the north row. The placement
gained on the return and ``rsp_ready`` groups, but every return wire
then climbed into the channel at the spine, and half of the router's
vertical congestion count lay in that channel. Row F splits each entry
between the rows, which spreads those climbs over both sides of the
spine.

4. Row F
========

Row F's global route overflows by 567,538 tracks on the default draw
(M2 66,047, M4 67,863, M6 166,715, M7 183,410; row A: M2 174,470, M4
168,711, M6 438,588, M7 353,792), 58% less than row A, and by 579,496
and 351,701 tracks on draws 2 and 3. The tracks over 115% fell from
1,132,866 to 409,441, 421,876 and 195,124. The tightest spot is the
spine under column 2, about 60 um west of the channel that holds the
queue (484% of what detailed routing can fill at x = 553 um), where the
return column registers of columns 0 to 2 meet their merge gates on the
way to the queue's lanes.

The placement misses by 314.0 ps on the default draw, the one that
``make`` repeats, and by 66.1 and 102.6 ps on draws 2 and 3 (row A:
-89.0, -83.6 and -109.2 ps). The default draw's worst group is the miss
scoreboard's search (13 logic levels from ``search_q`` at x = 219 um to
``cand_addr_q`` at x = 419 um, across bank 1, -314.0 ps at 37
endpoints), which missed by 60.8 ps on draw 3 and was not among draw
2's worst twelve groups.
The other groups of the three draws are the known ones::

   draw  slack   ends  start                       end
   1    -314.0    37  miss_sb search_q            cand_addr_q[]
   1    -238.8   242  return column_beat_q        port_beat_q[]
   1    -205.5     4  mem_wb_ready                mem_if ready_q[]
   2     -66.1     8  mem_wb_ready                mem_if ready_q[]
   2     -38.0     1  bank 0 rd_valid             return column_valid_q[]
   2     -32.7   143  return column_beat_q        port_beat_q[]
   3    -102.6     6  mem_wb_ready                mem_if ready_q[]
   3     -75.3   136  return column_beat_q        port_beat_q[]
   3     -60.8     2  miss_sb search_q            cand_addr_q[]

The three draws' mean is -160.9 ps against -94.0 ps for row A, and
their middle value -102.6 ps against -89.0 ps. Row F was committed for
the route, whose overflow it cuts by more than half on every draw, and
because its placed figures lie in the spread of row A's on two of three
draws; row J then mended its default draw's worst group (section 5). The specification's 150 um rule for unrepeated top nets is
broken by the lanes' 210 um wires, whose transition the specification
estimates at 123 to 143 ps against the B0 limit of 110 ps.

5. Row J
========

Row F's default draw missed in the miss scoreboard's search, 13 to 15
logic levels on every draw. The search compared each slot's tag with a
binary search point before its priority pick. Row J keeps the slots
after the last pick as a mask register instead, so the compare is gone;
as slot tags rise with the slot number, the pick is the same in every
state. The top's bench passed all sixteen items on it with 2.000 cycles
per line. The search left the worst groups of every draw, and the
placement of the three draws came out at -52.2, -58.0 and -38.2 ps
(mean -49.5 ps; row F -160.9, row A -94.0), 7.2 ps short of the -45 ps
target on the default draw. Their worst groups::

   draw  slack   ends  start                       end
   1     -52.2     6  mem_wb_ready                mem_if ready_q[]
   1     -35.9     1  scoreboard stored_q         scan_out[] (func mode)
   1     -33.8    88  return column_beat_q        port_beat_q[]
   2     -58.0     6  mem_wb_ready                mem_if ready_q[]
   2     -49.8   131  return column_beat_q        port_beat_q[]
   2     -43.3     5  issue port_wdata_q          lk_wdata[]
   3     -38.2     6  mem_wb_ready                mem_if ready_q[]
   3     -33.4    84  return column_beat_q        port_beat_q[]
   3     -24.7    11  issue port_wdata_q          lk_wdata[]

Row J's global route overflows by 558,296 tracks on the default draw
(399,828 over 115%), 631,400 and 562,327 on the other two, against
1,344,952 for row A.

The late input ``mem_wb_ready`` then led every draw. Row K worked out
each bank's writeback ready for both values of the port's leave from
registers, so that the input only selects between them. It passed the
bench (16 of 16), and its default draw placed at -40.2 ps, but its own
group came out at -32.5, -119.7 and -91.2 ps on the three draws: the
repair rebuilt the eight selects into one cone in the spine at x = 510
um, away from the ready registers under the banks' pins (x = 88 um for
bank 0), and the mean of the draws fell to -83.7 ps. It was committed
(aa891ba) and taken back (80a9744). Row L left the eight ready registers
free of the column anchors; the placer still set bank 0's beside its pin
on the default draw (-130.5 ps, mean -56.3 ps), and it was not kept.
Row M took ``mem_wb_ready`` out of the ready registers' cone altogether,
counting the beats as if none left the port in that cycle, so that a
ready would only come a cycle later. It placed at -14.7, -33.7 and
-85.8 ps, but the top's bench failed it: the CAR run ran into its
watchdog at cycle 50,001 (15 of 16 items passed), so the design hangs
with it. It was never committed.

6. Clock tree and global route of the default draw
==================================================

Row F (main at 4e86f03, on the bank's views): the flow's clock tree gave
slow setup -424.5 ps and -104.9 ns after the tree (run 024 row E:
-159.3 ps), fast setup +0.5 ps, hold +7.9 ps at the slow corner and
-0.0 ps at the fast one, hold buffers 11,310 (6.36% of cell area; run
024: 5.35%). Every bank clock pin stood 150.4 to 168.0 ps ahead of the
registers' mean against its view's 149.7 ps, the worst 18.3 ps off,
inside the 25 ps guard. The flow's global route after the tree
overflowed by 723,087 tracks (run 024: 1,201,689), 548,187 over 115%,
and stopped as the flow requires: 3,423 nets must cross the spine under
column 2 between x = 578 and 626 um, where the router counts 1,689
tracks.

Row J (main at 80a9744): the flow's clock tree stops at its guard. The
core registers' clock arrives 507.6 to 570.9 ps after the source at the
slow corner (mean 525.7, spread 63.3 ps), and the bank clock pins stand
157.0 to 183.3 ps ahead of the mean against the view's 149.7 ps, bank 4
33.6 ps off, over the 25 ps guard. Taken on with the first pass's guard
of 35 ps (``TOP_ROUTE_PASS=first``, as in run 021), the tree gives slow
setup -124.5 ps and -23.6 ns, fast setup +111.0 ps, hold +18.6 ps slow
and +0.7 ps fast, hold buffers 12,532 (7.51% of cell area), and the
flow's global route after it overflows by 519,715 tracks (346,108 over
115%), 3,007 nets across the spine under column 2 where the router
counts 1,682 tracks.

7. Scan, equivalence and floorplan
==================================

The netlists of rows F and J's placed databases were written out and
shifted by ``make scan-sim-llc_slice TOP_SCAN_NETLIST=...``: SCAN PASS,
16,294 flops (row F) and 16,305 flops (row J) on 16 chains, the longest
core chain 1,081 flops, 400 bits checked on each. The same runs on
copies with the thousandth scan input tied low failed with 185 and 215
errors. The write-beat change took 24 flops off the top (16,318 to
16,294) and the search mask added 11. The top's synthesized netlist of
the present RTL (row J's) was proved equal to it (``make
equiv-llc_slice``, equivalent), as was row F's, and the sign-off
gate-level check alone (``--only gatesim``) passed 12 of its 13 items
on rows F and J's RTL; the item of the routed netlist errors, because the top
has no routed netlist. The floorplan check passes on row F (layers up
to M7, pin sides, macro orientations, aspect 2.498, widest channel
11.95 um, every scan flop on a chain), and on row J.

8. Open
=======

* Row J's default draw misses by 52.2 ps, 7.2 ps short of the -45 ps
  target, and draw 3 alone meets it (-38.2 ps); every draw's worst group
  is ``mem_wb_ready`` to the writeback ready registers.
* Row J's clock tree stops at its 25 ps guard: bank 4's clock pin is
  33.6 ps off its view's insertion delay.
* The spine under columns 1 and 2 still overflows. What is left in it
  after the crossing bus left is mostly the return column registers'
  wires to the queue and port (a quarter of the horizontal wire in a
  global route with the crossing bus in lanes), the writeback and fill
  paths, and the write data to the column copies.
* The lanes' 2,052 wires of about 210 um are over the 150 um rule and,
  by the specification's estimate, over the B0 transition limit of 110
  ps; wider wires or another place for the repeaters are needed before
  B0.
* The global routes here were run on placed databases only, by a script
  outside the repository; the flow's own global route after the tree
  (section 6) is the repository's figure.
