Runs
====

One row per run that decided something. Slack is the worst at SS (setup) or
FF (hold) with ideal clocks, 5% derates on cells and nets, 10% on the SRAMs,
and 30 ps (setup) or 8 ps (hold) of uncertainty, as the flow's placement
report gives it; the top's rows from route-2 on that reach global or
detailed routing give the slack with global-route parasitics, and route-3 and
route-4 the figures of their whole sign-off run (extracted; TNS as the
sign-off's sum of misses). Hold "open" means not repaired.
Routing figures are empty for runs that stop before routing, and "stopped"
marks a detailed routing that ended on an error. SRAM timing rests on the
kit's typical-only model, so every top-level slack is an estimate.

==========  ==========  ================  =========  ==========  =========  ========  =======  ====================
run         level       stage reached     WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC      cell area (um2)
==========  ==========  ================  =========  ==========  =========  ========  =======  ====================
synth-1     vsa_tile    synthesis                                                              3,931 (31,385 cells)
synth-1     vsa_top     synthesis                                                              7,181 (51,032 cells)
place-1     vsa_top     detailed place    -85.4      -886.2                                    9,038
place-2     vsa_top     detailed place    -57.8      -631.3                                    not kept
place-3     vsa_tile    detailed place    -0.3       -0.7        -0.1                          4,454 (63.3%)
place-3     vsa_top     detailed place    -23.3      -184.1      -12.0                         9,376 (77.4%)
place-4     vsa_top     detailed place    +1.4       0.0         -11.6                         9,347 (77.4%)
route-1     vsa_tile    GDS, views        -26.6      -332.4      +7.2       0         0        4,883 (69.3%)
route-1     vsa_top     global route      -194.9     -321.9      open       yes                10,256 (78.1%)
route-2     vsa_tile    GDS, sign-off     +11.5      0.0         +5.1       0         0        4,893 (62.5%)
place-5     vsa_top     global place      -536.3     -34,151.4                                 not kept
route-2     vsa_top     clock tree        -283.7     -26,779.4   repaired                      11,527 (79.1%)
route-2     vsa_top     global route      -383.4     -159,835    repaired   223,605            11,527 (79.1%)
place-6     vsa_top     global route      -1.3                              96,982             not kept
place-7     vsa_top     global route                                        118,694            not kept
route-3a    vsa_top     detailed route    -241.2     -46,427     open       135,788   stopped  (78.1%)
route-3b    vsa_top     global route      -290.2     -33,132     open       119,042            10,128 (78.0%)
route-3c    vsa_top     detailed route    -274.7     -35,778     open       123,509   stopped  10,052 (78.0%)
route-3     vsa_top     GDS, sign-off     -560.0     -142,700    -257.0     137,825   145,773  10,056 (78.6%)
route-4     vsa_top     GDS, sign-off     -258.4     -79,300     -234.1     142,610   144,270  10,066 (78.7%)
synth-2     vsa_top     synthesis                                                              7,188 (51,077 cells)
synth-3     vsa_top     synthesis                                                              7,194 (51,148 cells)
views-1     vsa_tile    views, flat                                                            route-4 database
lanes-8     vsa_tile    synthesis                                                              2,736 (20,797 cells)
lanes-8     vsa_top     synthesis                                                              7,404 (52,343 cells)
eco-1       vsa_top     ECO, hold repair  -249.8     -37,168     open                          not kept
place-8     vsa_top     global route      -120.3                              29,126             not kept
place-8b    vsa_top     global route                                        31,131             not kept
route-5     vsa_top     global route      -159.3     -7,388.8    -273.4     155,821            10,486 (73.9%)
route-5b    vsa_top     global route      -128.9     -5,480.4    -223.2     24,247             10,554 (74.0%)
place-9     vsa_top     global route      -146.4     -1,448.5               35,841             not kept
route-5c    vsa_top     global route      -155.2     -16,714.3   -50.0      21,751             10,138 (73.7%)
clock-1     vsa_top     tree, no repair                          open                          route-5 placement
clock-2     vsa_top     clock tree        -124.9     -3,747.8    -186.9                        10,093 (73.7%)
clock-3     vsa_top     clock tree        -104.9     -2,805.1    -88.2                         10,075 (73.6%)
clock-4     vsa_top     clock tree        -115.0     -3,832.7    -63.4                         10,171 (73.7%)
clock-5     vsa_top     clock tree        -115.6     -3,060.6    -70.7                         10,326 (73.8%)
clock-6     vsa_top     tree, no repair                          open                          not kept
clock-7     vsa_top     clock tree        -115.0     -3,832.7    -63.4                         10,171 (73.7%)
clock-8     vsa_top     clock tree        -95.9      -2,934.4    -104.8                        10,140 (73.7%)
clock-9     vsa_top     clock tree        -94.8      -2,908.5    -88.6                         10,130 (73.7%)
grt-1       vsa_top     global route      -139.5     -15,750.7   -50.0      8,219              not kept
route-6a    vsa_top     global route      -272.5     -41,515.6   open       5,275              10,124 (73.7%)
route-6b    vsa_top     global route      -192.7     -19,656.3   open       1,707              10,308 (73.8%)
route-6c    vsa_top     global route      -284.8     -27,593.6   open       361                10,308 (73.8%)
route-6d    vsa_top     GRT, stopped      -387.9                 open       181                10,308 (73.8%)
grt-2       vsa_top     global route      -331.7     -90,573.6   open       209                10,318 (73.8%)
route-7     vsa_top     detailed route    -147.0     -15,938.8   -49.9      402       87       10,318 (73.8%)
eco-2       vsa_top     ECO, stopped      -151.3                 -56.0                         route-7 database
eco-3       vsa_top     ECO, VT swaps     -131.6                 -75.1                         route-7 database
grt-3       vsa_top     GRT, stopped                             -61.6                         not kept
route-7     vsa_top     GDS, sign-off     -156.4     -58,670     -73.5      402       87       10,318 (73.8%)
trip-1      vsa_top     bench, RTL                                                             RTL of f0815f6
release-1   vsa_tile    GDS, sign-off     +11.5      0.0         +5.1       0         0        4,893 (62.5%)
release-1   vsa_top     GDS, sign-off     -131.6     -9,139      -73.5      402       87       10,318 (73.8%)
route-8     vsa_top     global route      -119.3     -13,941.4   -76.1      369                10,318 (73.8%)
grt-4       vsa_top     GRT, hold repair  -184.6     -25,397.3   -46.4      339                not kept
route-8     vsa_top     GDS, sign-off     -121.5     -4,288      -57.2      369       34       10,318 (73.8%)
clock-10    vsa_top     global route      -218.7     -15,407.0   -68.9      312                not kept
grt-5       vsa_top     global route      -119.3     -13,941.4   -76.1      369                not kept
grt-6       vsa_top     global route      -108.7     -11,545.7   -45.5      369                10,318 (73.8%)
grt-6       vsa_top     ECO, VT swaps     -99.4                  -58.5      369       31       10,318 (73.8%)
route-9     vsa_top     GDS, sign-off     -99.4      -4,279      -48.3      369       31       10,318 (73.8%)
leaf-1      vsa_top     global route      -156.0     -12,762.9   -63.8      278                not kept
clock-11a   vsa_top     global route      -208.7     -10,571.7   -102.4     325                not kept
clock-11    vsa_top     global route      -107.8     -6,604.9    -53.9      325                10,475 (73.9%)
slew-1      vsa_top     global route      -117.1     -9,994.4    -60.3      340                not kept
slew-2      vsa_top     GRT, stopped                                                           not kept
route-10    vsa_top     GDS, sign-off     -101.4     -2,948      -69.0      325       43       10,475 (73.9%)
hold-1      vsa_top     GRT, stopped                             -31.3      325                not kept
slew-3      vsa_top     global route      -99.0      -8,391.9    -47.6      469                10,562 (74.0%)
slew-3      vsa_top     ECO, VT swaps     -104.1                 -66.6      469       64       10,562 (74.0%)
route-11    vsa_top     GDS, sign-off     -104.1     -4,610      -66.6      469       64       10,562 (74.0%)
route-12    vsa_top     detailed place    +2.6       0.0                                       9,356 (73.2%)
route-12    vsa_top     global route      -120.0     -2,360.2    -58.5      3,119                10,692 (74.1%)
route-12    vsa_top     DRT, stopped                                                           not kept
hold-2      vsa_top     global route      -231.3                 -16.2      4,129                not kept
route-13    vsa_top     global route      -60.9      -883.3      -53.4      447                  10,476 (73.9%)
route-13    vsa_top     ECO, VT swaps     -45.3                  -53.8      447       55       10,476 (73.9%)
route-13    vsa_top     GDS, sign-off     -45.3      -1,019      -71.2      447       55       10,476 (73.9%)
route-14    vsa_top     clock tree        -43.2      -209.9      +5.0                          10,498 (73.9%)
route-14    vsa_top     global route      -63.4      -1,333.9    -61.7      2,135                10,619 (74.0%)
route-14    vsa_top     ECO, VT swaps     -77.3                  -60.2      2,135     270      10,619 (74.0%)
route-14    vsa_top     GDS, sign-off     -22.0      -24         -60.2      2,135     270      10,619 (74.0%)
hb-off      vsa_top     clock tree        -43.2      -152.1      -58.3      487                10,404 (73.9%)
grt-7       vsa_top     global route      -10.4      -24.2       -54.6      796                not kept
hold-3      vsa_top     GRT, stopped                             open       480                not kept
hold-4      vsa_top     global route      -45.7      -632.7      -34.1      528                not kept
route-15    vsa_top     global route      -59.8      -1,570.0    -3.2       439                10,635 (74.0%)
corr-1      vsa_top     parasitics study                                                       route-14 database
ir-1        vsa_top     IR-drop study                                                          route-14 database
eco-4       vsa_top     ECO, buffers      -1,471.7               -41.5                540      route-14 database
route-15    vsa_top     ECO, VT swaps     -27.4      -120.6      -23.1      439       95       10,635 (74.0%)
route-15    vsa_top     GDS, sign-off     -27.4      -189        -16.8      439       95       10,635 (74.0%)
grt-8       vsa_top     GRT, stopped      -49.2      -3,084.4    -105.9     482                not kept
grt-9       vsa_top     GRT first pass                                      469                not kept
ir-2        vsa_top     IR-drop study                                       656                route-15 synthesis
eco-5       vsa_top     ECO, buffers      -1,862.7               -13.9                2,322    route-15 database
route-16    vsa_top     ECO, buffers      -97.0                  -14.2      439       72       10,808 (74.1%)
route-16    vsa_top     GDS, sign-off     -97.0      -808        -14.2      439       72       10,808 (74.1%)
route-17    vsa_top     global route      -71.2      -1,461.9    -1.2       1,317              10,599 (74.0%)
views-2     vsa_tile    views, flat                                                            route-16 database
eco-6       vsa_top     ECO trials        -17.2                  -5.5                          route-15 database
route-18    vsa_top     global route      -59.8                  -3.2       439                10,635 (74.0%)
cts-w1      vsa_top     clock tree        -134.4     -395.1      -71.5                         not kept
gaps-1      vsa_tile    GDS, gap check                                                         4,893 (62.5%)
pads-1      vsa_tile    GDS, sign-off     +11.5      0.0         +5.4       0         0        4,893 (62.5%)
place-10    vsa_top     global route      +4.3       0.0                    102                not kept
route-21    vsa_tile    GDS, sign-off     +11.5      0.0         +5.4       0         0        4,893 (62.5%)
route-21    vsa_top     clock tree        -94.9      -124.9      -49.9                         10,251 (73.8%)
route-21    vsa_top     GRT, stopped                             open       356                not kept
route-22    vsa_top     clock tree        -69.0      -136.7                                    not kept
route-22    vsa_top     GRT, stopped                             open       424                not kept
route-23    vsa_top     clock tree        -90.6      -118.8      -60.7                         10,380 (73.8%)
route-23    vsa_top     GRT, stopped                             open       363                not kept
route-24    vsa_top     clock tree        -70.4      -156.0      -45.5                         10,358 (73.8%)
route-24    vsa_top     GRT first pass                           open       437                not kept
route-24    vsa_top     global route      -68.9      -969.8      -13.0      377                10,695 (74.1%)
grt-10      vsa_top     GRT first pass                           open       37                 not kept
route-25    vsa_top     global route      -1,035.0               -400.6     17                 not kept
route-24    vsa_top     GDS, sign-off     -289.1     -14,620     met        377       50       10,841 (74.2%)
route-26    vsa_tile    GDS, sign-off     +11.5      0.0         +5.4       0         0        4,893 (62.5%)
route-26    vsa_top     clock tree        -70.4      -156.0      -45.3                         10,358 (73.8%)
route-26    vsa_top     GRT first pass                           open       437                not kept
route-26    vsa_top     global route      -68.9      -969.8      -13.0      377                10,695 (74.1%)
route-26    vsa_top     GDS, sign-off     -289.1     -14,620     met        377       50       10,841 (74.2%)
route-18    vsa_top     ECO, buffers      -47.9      -420.4      -2.2       439       741      10,813 (74.1%)
route-18    vsa_top     GDS, sign-off     -47.9      -448        met        439       741      10,813 (74.1%)
route-19    vsa_top     GDS, sign-off     -47.9      -450        met        439       73       10,813 (74.1%)
trip-2      vsa_top     bench, RTL                                                             RTL of c55475f
route-20    vsa_tile    GDS, sign-off     +11.5      0.0         +5.1       0         0        4,893 (62.5%)
route-20    vsa_top     clock tree        -39.2      -156.7      -49.9                         10,394 (73.9%)
route-20    vsa_top     global route      -57.7      -707.9      -4.4       548                10,636 (74.0%)
route-20    vsa_top     detailed route                                      548       76       10,636 (74.0%)
route-20    vsa_top     ECO, buffers      -42.0      -458.7      -7.6       548       62       10,774 (74.1%)
route-20    vsa_top     GDS, sign-off     -50.7      -523        -7.1       548       62       10,774 (74.1%)
==========  ==========  ================  =========  ==========  =========  ========  =======  ====================

Records:

* *First synthesis and the lane count*
* *Block period of the sustained workload*
* *Placement of both levels*
* *Clock trees, routing and GDS (route-1)*
* *Tile sign-off and the top's own clock tree (route-2)*
* *Top route-3 and route-4*
* *Tile views against flat timing (views-1)*
* *The design at eight lanes (lanes-8)*
* *ECO stage on the routed top (eco-1)*
* *Top route-5: the band re-planned*
* *Top clock tree from the data flow (clock-1 to clock-7)*
* *Round trip at the memory port (trip-1 and trip-2)*
* *Route-6: M7 over the tiles, and the result assembly*
* *Route-7: setup repair on the global routes, and the first routed re-planned top*
* *Release 1.0 (release-1)*
* *Route-8: the tiles' clock balanced on the global routes, and hold swaps in the ECO stage*
* *Route-9 and route-10: the resistance-aware final global route, and the clock leaves*
* *Route-11 to route-13: the slew repair, registered configuration terms, and the clock stage's hold cap*
* *Route-14: enable trees, hold buffers, gate reach and port-register balance*
* *Route-15: hold repaired on the final global routes* (also eco-4, corr-1, grt-8 and grt-9)
* *IR-1: where the top's drop builds up*
* *IR-2: the register files spread over the band*
* *Route-16 and route-17: buffering in the ECO stage, and IR-2's band at global route* (also eco-5)
* *Early clock-to-output in the tile views (views-2)*
* *Route-18: new cells beside their chain's pins, and the ECO repair on estimated nets* (also eco-6, cts-w1 and route-19)
* *Route-20: a clean build of both levels with the views-2 tile*
* *Gaps at short edges, the rail via pads, and the return ports' loads* (gaps-1, pads-1, place-10, route-21 to route-24)
* *Route-24 to GDS: the router's shorts at the tiles' edges* (also grt-10 and route-25)
* *Route-26: both levels again, with the tile's pin shapes drawn as metal*

The layout pictures (drawn by ``scripts/layout_image.py``) of the placed
levels are ``vsa_tile_place.png`` (route-2) and ``vsa_top_place.png``
(route-6b, which route-7 kept), of the routed tile ``vsa_tile_route.png``
(route-2) and of the routed top ``vsa_top_route.png`` (route-7, cells and
macros);
``vsa_top_route5_congestion.png``, ``vsa_top_route5b_congestion.png`` and
``vsa_top_route5c_congestion.png`` (``scripts/congestion_image.py``) map the
global router's overflow of route-5, route-5b and route-5c, and
``vsa_top_route6a_congestion.png`` and ``vsa_top_route7_congestion.png``
those of route-6a and route-7. Release-1, a clean ``make signoff``, drew the same four
layout pictures byte for byte. ``vsa_top_route8.png`` and
``vsa_top_route8_congestion.png`` are route-8's routed top and its final
global-route overflow. ``vsa_top_route10.png`` and
``vsa_top_route10_congestion.png`` are route-10's, and
``vsa_top_route13.png`` and ``vsa_top_route13_congestion.png`` route-13's,
``vsa_top_route14.png`` and ``vsa_top_route14_congestion.png`` route-14's,
``vsa_top_route15.png`` and ``vsa_top_route15_congestion.png`` route-15's,
``vsa_top_route16.png`` route-16's routed top, and ``vsa_top_route17_place.png``
and ``vsa_top_route17_congestion.png`` route-17's placement and final
global-route overflow, ``vsa_top_route18.png`` and
``vsa_top_route18_congestion.png`` route-18's routed top and its final
global-route overflow, ``vsa_top_route20_place.png`` and
``vsa_top_route20_congestion.png`` route-20's placement and final
global-route overflow, ``vsa_top_route20.png`` route-20's routed top
(route-20's tile drew route-2's two tile pictures
byte for byte), ``vsa_tile_route21.png`` route-21's routed tile (the
grid's M3 pads stretched), ``vsa_top_route24_place.png`` and
``vsa_top_route24_congestion.png`` route-24's placement and the overflow
of its first global-route pass (drawn over its tree's DEF),
``vsa_top_route24.png`` route-24's routed top,
``vsa_top_route24_final_congestion.png`` the overflow of its final global
route and ``vsa_top_grt10_congestion.png`` that of grt-10's first pass
(both drawn over route-24's tree's DEF), ``vsa_top_route26_first_congestion.png``
the overflow of route-26's first global-route pass (over its tree's DEF)
(route-9 drew route-8's
picture and congestion map byte for byte). The
route-1 tile figures come from its whole sign-off run (extracted, SS for
setup and FF for hold), the top's from the flow's report after the clock
tree, since its global routing did not finish without overflow.
