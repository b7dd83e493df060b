Matrix engine
=============

Each engine slot clusters whole events. The switch hands it the SPs of one
event in a fixed order: chip 0 to chip 7, and within a chip the order of the
chip FIFO. Isolated SPs go to the isolated resolver, the others to the matrix
engine. The slot starts every event empty, so its output is a function of the
event's SPs and their order alone.

Isolated resolver
-----------------

An isolated SP has no hit in a neighbouring SP, so its pixels are complete
clusters. A 256-entry table indexed by the hitmap gives one or two 8-connected
pixel groups (a 2 x 4 SP never holds three). For each group it gives the pixel
count and the rounded quarter-pixel offsets of its centroid from the SP's first
pixel. The first group is the one that holds the lowest set hitmap bit. Both
clusters of a double SP carry the double flag. Because the SP origin is a whole
pixel, ``4 * origin + offset`` equals the centroid formula of the interface
exactly.

Matrix engine method
--------------------

Matrices and labels
~~~~~~~~~~~~~~~~~~~

The engine has ``MATRICES`` matrices and ``LABELS`` labels. A matrix is a
window of 3 SP columns by ``WINDOW_ROWS`` SP rows. It holds, for each SP
position of its window, a hitmap and the label of that SP. Labels are owned by
the engine, not by a matrix. Each label has a pixel count (10 bits), the sums
of its pixel columns and rows (18 bits each) and its flags. The matrices form a
ring in order of creation, so the oldest open matrix is the head of the ring.

Windows
~~~~~~~

A new matrix is anchored on the SP that opens it: the SP sits in the middle
column and in row ``(WINDOW_ROWS - 1) / 2`` of the window. The window origin is
then clamped so that the window lies on the chip (columns 0 to 127, rows 0 to
63).

Inserting an SP
~~~~~~~~~~~~~~~

For each non-isolated SP the engine does the following, in this order.

1. If no open matrix contains the SP's position and the ring is full, evict
   the head matrix.
2. Find the touched labels ``T``: the labels of every stored SP, in any open
   matrix, that holds a pixel 8-adjacent to a pixel of the new SP, or that sits
   at the same SP position.
3. If ``T`` is empty, take the lowest free label. If none is free, evict the
   head matrix and go back to step 1.
4. If ``T`` is not empty, the SP takes the lowest label ``r`` in ``T``. Every
   other label of ``T`` is merged into ``r``: counts, sums and flags are added
   or ORed into ``r``, every stored SP with a merged label is relabelled
   ``r``, and the merged labels become free.
5. Store the SP in the oldest open matrix whose window contains it. If none
   does, open a new matrix at the tail of the ring anchored on the SP. If the
   SP's position already holds an SP, the hitmaps are ORed.
6. Add the SP's pixel count and coordinate sums to its label. Set the label's
   edge flag when the touched SPs lay in a matrix other than the one that
   stores the new SP.

Eviction
~~~~~~~~

Evicting the head matrix removes its stored SPs. Every label that then has no
stored SP in any open matrix is emitted at once with the evicted flag and
freed, in ascending label order. A label that still has stored SPs elsewhere is
kept, and its evicted flag is set, because a later SP touching the removed
pixels will not be joined to it. Every eviction is counted in ``EVICTIONS``.

End of chip
~~~~~~~~~~~

Clusters never cross chips. When the next SP is of another chip, or the event
ends, every live label is emitted in ascending label order and the engine is
cleared.

Emission
~~~~~~~~

An emitted label gives one cluster word. Its centroid uses the formula of the
interface: ``x = floor((8 Sx + n) / (2 n))``. The RTL computes it with a
reciprocal table and one multiplier for each axis, and must give the exact
quotient for every count and sum that an event can produce (a chip contributes
at most 32 SPs, so ``n <= 256``).

Cycle budget
~~~~~~~~~~~~

The engine accepts one SP every two core cycles. The rate model charges a slot
``2 + max(N, 2 M + V + K)`` core cycles for an event, where ``N`` is the number
of SPs in the event, ``M`` the number of non-isolated SPs, ``V`` the number of
evictions and ``K`` the number of clusters the matrix engine emits. The RTL
must not take longer than the model charges.

Chosen sizes
------------

The engine is built with ``MATRICES = 4`` and ``LABELS = 6``. ``WINDOW_ROWS``
is 3 in the first release and 4 in the release that adds the extra row. Both
heights were run with these sizes. The figures below come from
``make model-efficiency`` over the 100,000 generated events of the frozen
event configuration (226,386 full-frame clusters), and the run is recorded in
``runs/model-efficiency``.

=====  ========  ======  =======  =====  ======  =========  ========
Rows   Matrices  Labels  Found    Split  Merged  Evictions  LUTs est
=====  ========  ======  =======  =====  ======  =========  ========
3      3         6       99.105%  2018   8       6141       1,927
3      4         4       99.587%  926    8       2955       1,964
3      **4**     **6**   99.632%  825    8       2613       2,236
3      6         8       99.916%  183    8       439        3,162
3      8         16      99.989%  18     8       41         5,192
4      **4**     **6**   99.648%  789    8       2550       2,608
=====  ========  ======  =======  =====  ======  =========  ========

Every split cluster was split by an eviction, and no SP was lost. The eight
merged clusters are pairs that share one non-isolated SP, which the engine
always gives a single label, so no engine size removes them.

The matrix count is set by the long tracks. A track of 17 to 32 pixels can
span 16 SP columns, which no small ring of 3-column windows holds at once.
Four matrices is the smallest count whose misses (0.37%) stay below half of
the 1% that the bar allows, so the bar still holds if the share of long tracks
doubles. With four matrices no more than seven labels are ever live, and six
labels already give the same result as sixteen. Four labels run out in busy
events and cost another 101 clusters.

Note that the misses fall mostly on long tracks. Of the clusters of 17 pixels
or more, 28% are split at these sizes, 7.0% with six matrices and eight labels
and 0.7% with eight matrices. The bar counts every cluster alike, so the
smaller engine is chosen, and a later need to keep long tracks whole would
call for six or eight matrices.

LUT estimate
~~~~~~~~~~~~

The estimate counts LUT4s of one engine without the resolver. Each SP cell of
a matrix takes about 25 LUTs for its adjacency test, hitmap write and relabel
compare, plus one per label for the touched-label decode. Each matrix adds 30
for its window compare, each label about 100 for its accumulator adders and
merge select, and the control and centroid about 400.

==================  =====================================================  =====
Part                Formula                                                LUTs
==================  =====================================================  =====
Matrices            ``MATRICES * (3 * WINDOW_ROWS * (25 + LABELS) + 30)``  1,236
Labels              ``100 * LABELS``                                       600
Control, centroid   fixed                                                  400
Engine              sum                                                    2,236
==================  =====================================================  =====

Eight engines then take about 17,900 LUTs against the 28,000 of the unit
table. The per-cell logic dominates, so the fourth window row raises the
estimate to 2,608 LUTs (+17%) while it finds only 36 more clusters in
226,386. This is above the tenth that the requirements allow for the extra
row, and you should check it against the out-of-context run of the engine
before the row is added.

The built slot forms the adjacency masks once per window row for its three
cells, so a cell's own adjacency test takes about 12 LUTs in place of 21, and
the slot synthesizes to 2,828 LUT4 with three rows and 3,242 with four, 14.6%
more (``runs/engine-area``, section Row masks).

Centroid table
~~~~~~~~~~~~~~

The quotient ``floor((8 Sx + n) / (2 n))`` equals ``floor(B / n)`` with
``B = 4 Sx + floor(n / 2)``, and ``B`` stays below 2^18 for every ``n <= 256``
and ``Sx <= 255 n``. The model computes the quotient by division. The RTL
reads, for each ``n``, an 18-bit reciprocal ``R``, a shift ``s`` and a small
bias ``c`` from a table, and computes ``((4 Sx + c) * R) >> s`` with one
18 x 18 multiplier per axis. The bias holds ``floor(n / 2)`` and the offset
that makes the 18-bit reciprocal exact. Every shift is 17 plus an even step,
so the product bits below 17 are never formed. ``scripts/gen_resolver_table.py``
writes the table and refuses an entry that is not exact for every reachable
sum, and the engine testbench checks all 8,388,736 quotients.

The model first searched the reciprocal widths below against every
``n <= 256`` and every ``Sx <= 255 n``. A plain reciprocal is exact only at
19 bits, which an 18 x 18 multiplier does not take, hence the bias.

====================================  ================================
Reciprocal                            Values of ``n`` with a wrong result
====================================  ================================
``ceil``, 14 bits                     208
``ceil``, 16 bits                     123
``ceil``, 17 bits                     70
``ceil``, 18 bits                     19 (the first is 195)
``floor``, ``(B + 1) * R``, 18 bits   13
``ceil``, 19 bits, top bit implicit   0
====================================  ================================
