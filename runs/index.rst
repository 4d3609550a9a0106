==========
Run Record
==========

Each run that decided something has a record beside this file. The table
below lists them, newest last. Slack is setup slack at SS in func mode,
hold is at FF, and area is the standard-cell area without SRAMs.

===  ==============================  ==========  =======  ========  ======  ========  =====  ========  =======
Run  Level and change                Stage       WNS ps   TNS ps    Hold    Overflow  DRC    Area um2  Commit
===  ==============================  ==========  =======  ========  ======  ========  =====  ========  =======
01   shard, table size trials        synthesis   n/a      n/a       n/a     n/a       n/a    3,776     3bcabaa
02   shard, 32 entries               placement   +2.4     0         n/a     n/a       n/a    n/r       a326bb9
02   shard, 16 entries               placement   +17.3    0         n/a     0         n/a    3,607     a326bb9
04   top, hub split, ideal views     placement   +4.0     0         n/a     n/a       n/a    6,867     922c36e
05   shard, first full pass          GDS         -62.2    -1,069    +7.7    0         0      n/r       9853d4c
06   shard, registered reset         GDS         +14.4    0         +13.0   0         0      3,794     c2a6404
07   top, one gate per shard         clock tree  -224.0   n/r       n/r     n/r       n/a    n/r       7b62a2c
07   top, pin and slice gates        clock tree  -158.4   -338      -109.8  21,207    n/a    7,026     1df59ac
07   top, taller hub                 clock tree  -81.3    -85       -85.6   14        n/a    7,468     fdb146b
08   top, hold repaired              clock tree  +118.1   0         +14.4   0         n/a    8,037     21c40a1
08   top, routed                     GDS         -232.0   -3,206    -6.1    0         0      n/r       cb31130
09   top, grid and repairs           clock tree  -20.9    -27       +9.6    n/a       n/a    n/r       cc145bb
09   top, routed                     GDS         -124.2   -299      -38.4   0         0      8,216     cc145bb
10   top, clock-gate enables         clock tree  +17.5    0         +5.0    n/a       n/a    n/r       f7ab6b6
10   top, routed                     GDS         -44.3    -409      -3.9    0         0      8,228     f7ab6b6
11   shard, clean rebuild            GDS         +14.4    0         +13.0   0         0      3,794     d6d2125
11   top, clock tree                 clock tree  +20.2    0         +13.5   n/a       n/a    n/r       d6d2125
11   top, routed                     GDS         -3.9     -7        +3.0    0         0      8,343     d6d2125
12   shard, frozen RTL               GDS         +33.1    0         +10.2   0         0      3,833     f4ec4bb
12   top, frozen RTL                 GDS         +4.2     0         +8.5    0         1      8,347     f4ec4bb
13   shard, registers kept           synthesis   n/a      n/a       n/a     n/a       n/a    4,107     3702978
14   top, flops stored inverted      placement   +39.3    0         n/a     n/a       n/a    7,342     7e4751a
15   top, leaf buffers moved         clock tree  +24.8    n/r       +13.2   n/a       n/a    n/r       dcdf32f
16   shard, all changes              GDS         +19.5    0         +7.7    0         0      4,111     2115de2
16   top, all changes, M9 3.95 um    global rt.  n/r      n/r       n/r     179       n/a    n/r       2115de2
17   shard, clean rebuild            GDS         +19.5    0         +7.7    0         0      4,111     d59f076
17   top, congestion allowed         GDS         +6.4     0         -17.5   179       0      n/r       cc160b5
18   shard, die-area goal            sign-off    +19.5    0         +7.7    0         0      4,111     365e8a8
18   top, pins beside the hub        clock tree  +21.6    0         +15.0   0         n/a    7,353     15fac96
18   top, first tree routed          global rt.  -103.2   n/r       +15.0   0         n/a    n/r       95a42b4
18   top, pin gate enables moved     GDS         +11.0    0         -3.4    0         0      8,179     e5aa0e8
19   top, hold margin 22 ps          global rt.  n/r      n/r       n/r     0         n/a    n/r       86a4733
19   shard, make signoff             GDS         +19.5    0         +7.7    0         0      4,111     e81ce96
19   top, M5 pairs in channels       GDS         -2.9     -3        -39.1   0         0      8,187     e81ce96
20   top, clock nets without rule    GDS         +0.8     0         -12.3   0         0      n/r       fa2c16f
20   shard, make signoff             GDS         +19.5    0         +7.7    0         0      4,111     6499ac3
20   top, repair stage on            GDS         +4.7     0         -3.2    0         0      8,232     6499ac3
21   shard, make signoff             GDS         +19.5    0         +7.7    0         0      4,111     98cd41d
21   top, repair hold margin 12 ps   GDS         +15.1    0         +7.1    0         0      8,240     8706950
22   shard, mended RTL               GDS         +19.5    0         +8.3    0         0      4,217     ecc42b4
22   top, mended RTL                 GDS         +21.8    0         +6.3    0         0      8,498     ecc42b4
23   top, repair stage buffers       GDS         +0.0     0         -5.5    0         0      8,606     133d385
24   top, trim step                  GDS         +15.5    0         +9.2    0         0      8,606     032eb5d
===  ==============================  ==========  =======  ========  ======  ========  =====  ========  =======

Run 03 holds the function checks (testbench, mutants, coverage and the
protocol models) and has no row here. n/a: not applicable at that stage. n/r: not recorded. Overflow is from a
global route of the placed database, and for run 07 from the global route
of the clock-tree database (after 10 rounds, and after 30). The
clock-tree rows of run 07 are on estimated wires, with hold not repaired,
and the area is the placed one. The row of run 08 is on estimated wires
after hold repair, and its overflow is from global route with the
platform's adjustments (global route commit 9200d3a). Its GDS row is on
extracted wires, and DRC is the router's count. The rows of run 09 are
read as in run 08; its overflow is from global route before its repair,
and its area is the final one from the design-share script. The rows of
run 10 and run 11 are read as those of run 09; run 11's overflow is from
its global route before repair, which ended with none. Run 12's rows
are read as those of run 11; the top's router left one marker. Runs 13
to 15 are trials of one flow change each on run 11's inputs: run 13 a
synthesis alone, run 14 through placement and run 15 through the clock
tree on estimated wires. Run 17's top row is read as run 12's, with its
overflow from the first global route before repair (25 gcells after the
repairs), and with the repair stage on the routed top not run. Run 18's
first top row is the first tree of the new floorplan, with the placed
area; its second is the global route of that tree, stopped on the pin gate
enable; its third the kept run, read as run 17's, with the final area from
the design-share script and its overflow from the first global route.
Run 19's first row is the global route repair at a 22 ps hold margin,
stopped in its hold repair. Its other rows come from one make signoff,
read as run 18's; the shard's area is the sign-off figure with one flop
per RTL register. Run 20's first top row is the routed top before the
repair stage, from the final report of run 19's clone; its other rows
come from the make signoff in the copy of that build, with the top's
area from the design-share script. Run 21's rows come from one make
signoff in a copy of run 20's build, read as run 20's; its repair-stage
setting was given on make's command line at 98cd41d and is that of
8706950. Run 23's row is the top's sign-off after make views-top, with the
shard of run 22; its overflow is from the first global route. Run 24's
row is the top's sign-off in one make signoff, on run 23's routed top
after the repair stage of 6eb9ac2 and the trim step; its overflow is run
23's.
runs/signoff.csv holds the main figures of the last whole sign-off run of
each level, as the sign-off command wrote them.
