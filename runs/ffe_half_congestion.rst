Partition global routing overflow
=================================

Two overflow figures were on record for the same partition layout. The runs
table gave 710 for the ``make`` runs and the route record gave 34 for run 3.
Both come from one global routing step. Its first pass stopped after three
extra iterations with 710 tracks over the adjusted capacity on 705 gcell
edges. Timing repair then rerouted the nets around the congestion, and
detailed routing received 37 tracks over on 34 gcell edges. The first figure
is the one that the runs table carried, and the second is the one that
detailed routing saw. From here on the table gives both, first pass and
final.

::

    [INFO GRT-9038] Overflow: 710 tracks on 705 gcell edges, 0 edges short of tracks.
    Total           785076        431776           55.00%             5 /  3 / 710
    [INFO GRT-9011] Tightest area (12.5, 74.1) (14.8, 76.4) um: 109% of what detailed routing can fill
    [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.

Cause
-----

The 37 tracks of the final pass were on horizontal gcell edges between
x = 26 and 39 um and y = 100 and 115 um, with a few vertical ones to the
left. The route record had put them on the vertical layers, which was wrong.
The nets there were the tap table lookups: buffers and inverters at x = 5 to
22 um driving AO32 and AO331 lookup cells of the outputs at x = 40 to 49 um.
The 240 tap table registers had been placed with a mean x of 10 um, 174 of
them in the left quarter of the 52 um width, although every bit of them
drives a lookup in all 48 outputs across the whole width. So every table bit
crossed the right half in one band below the tables. The pins do not pull
them there: the table write port is at the middle of the top edge.

Fix
---

The floorplan puts the tap table registers into an inclusive region, 16 um
wide and 90 rows (24.3 um) tall, at the middle of the top edge (settings
``TABLE_REGISTERS``, ``TABLE_BAND_WIDTH`` and ``TABLE_BAND_ROWS``). Their
wires then split both ways from the middle. Other cells may share the band,
as in the output band. The outline, utilization, placement density and
routing layers are unchanged.

Each trial below ran the flow from the floorplan to the end of global routing
at four threads from the same netlist. The first three tried the placement's
spreading settings before the cause was read, and made it no better.

===== ================================== =========== ============== ========= ==========
trial change                             first pass  final          usage     wire (um)
===== ================================== =========== ============== ========= ==========
d     none (as committed before)         710         37 on 34       55.0%     312,753
a     placement density 0.55             33          29 on 29       55.8%     317,667
b     one site of padding a side         1,424       1,186 on 1,170 63.8%     359,528
c     a and b                            1,283       823 on 798     62.9%     354,631
e     table band 16 um x 90 rows         25          3 on 3         50.9%     291,343
f     e and placement density 0.55       37          19 on 19       56.0%     318,439
g     table band 20 um wide              142         9 on 9         54.5%     310,752
h     table band 12 um wide              80          7 on 7         54.7%     311,975
i     table band 20 um x 60 rows         103         79 on 79       54.1%     308,863
===== ================================== =========== ============== ========= ==========

Trial e was taken. It also needs fewer hold buffers (547 against 763) and 7%
less global routing wire, and its setup repair ends within its margin as
before.

What remains
------------

Zero was not reached. Three vertical gcell edges stay one track over the
adjusted capacity, at the lower edge of the table band (near (8, 99),
(36, 99) and (16, 107) um), where table and symbol wires turn down into the
lookups. Each still has free tracks on its layer, since the adjustment keeps
25% of every layer in reserve, and detailed routing finished with no
violation. The band's size is not tuned further: the trials g to i show that
a few um either way moves the figure by more than the three tracks, so a
smaller figure found that way would not be a cause fixed.
