Spare cells
===========

Both levels now carry spare-cell clusters (specification, Spare cells), placed by
``flow/common/spare_cells.tcl`` after global placement: one cluster at the free point
nearest the centre of every 225 um square of the core, at least one cluster per 1,000
logic cells. The floorplan check counts them, checks each cluster's mix, ties and open
outputs, and holds every point of the core outside the macros' keep-outs within 250 um of
a cluster.

First placements
----------------

The first slice placement (pitch 250 um, clusters on one row) failed the check:

::

    MISS: spare cluster 0 spreads over 65 um
    MISS: spare cluster 1 spreads over 64 um
    MISS: every free point of the core within 250 um of a spare cluster (farthest 259 um at 15, 246)
    search_slice: 31 checks, 3 misses

Legalization spread a cluster laid out on one row over more than 60 um, and moved clusters
off their square's centre far enough that the core's west edge was out of reach. The
clusters now stand on three rows (flops, gates, ties) and the pitch is 225 um, which keeps
25 um of the 250 um reach for legalization. The slice then passed (13 clusters, farthest
point 217 um).

The top's first placement (pitch 250 um) failed on coverage too:

::

    MISS: every free point of the core within 250 um of a spare cluster (farthest 752 um at 355, 1237)

Three faults in the site search showed there. The narrow strips of rows between the slices'
keep-outs and the core's edge (26 um) and the channel between the south SRAM row and the
symbol store (20 um) took no cluster, since a site needed 15 um of room on every side and
the search stepped 10 um. Soft blockages, which keep the placer's logic out of the gap
between the slices, also kept the clusters out. And the pitch of 225 um came in as an
integer, so the number of columns was rounded down and the last column of squares had no
cluster. A site now needs 8 um of room, the search steps 5 um, soft blockages are left
out and the pitch is a real number. On the placed databases of run ``c`` the sites then
reached every free point within 217 um (top, 53 clusters) and 235 um (slice, 12 clusters)
before legalization.

Sign-off
--------

The slice's whole sign-off on a placement with 13 clusters passed every check but
``record`` (power 20.13 mW against 21.53 mW recorded), with ``structure``, ``equiv``,
``rtl``, ``lvs``, ``drc``, ``gatesim`` and ``placement`` among them. The configuration
lists nothing for the spare cells, and none of the checks asked for an entry.

=================================  ==================  ====================
figure                             slice               top
=================================  ==================  ====================
clusters (at least)                12 (11)             53 (24)
pitch                              225 um              225 um
cells a cluster                    12 and 4 ties       12 and 4 ties
area a cluster                     about 250 um2       about 250 um2
=================================  ==================  ====================

In clean run ``d`` the floorplan checks pass at both levels: 53 clusters at the top,
every free point within 222 um of one, the placed design at 55.9% flat utilization
(band 47 to 57%), and 12 in the slice, within 229 um. Sign-off's cell count over all
levels stays 41,463, since it counts the synthesized netlists. The scan shift step
failed on the spare flops (106 at the top, 24 in each slice), which it took for flops
missing from the chains; commit b689bb3 leaves them off and fails when one is joined
to a chain (run record Clean run d).
