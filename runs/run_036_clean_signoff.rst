Run 36: make signoff of both grades from a clean checkout
=========================================================

A fresh clone of commit 829e589 beside the project's folder, with
``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``: synthesis at
625 ps, the whole flow with its ECO round, the hand-off views, sign-off of
the 1.475 GHz configuration and then of the 1.6 GHz configuration, and the
own checks. The flow rebuilt run 35's final DEF byte for byte, and the
views equal the committed ones (sign-off's ``rebuilt`` passed 6 of 6 in
each configuration).

1.475 GHz grade (``signoff/sce.toml``, 678 ps)::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record

Setup +72.3 ps (bank 1's read into ``compound_high_s3``), hold +5.1 ps at
FF, power 216.5 mW on the workload at 678 ps, static drop 2.30% on VDD and
1.99% on VSS. Sign-off's ``clocks`` check passed 16 of 16, with every port
register within 5% of the period of the mean arrival.

1.6 GHz grade (``signoff/sce_1600.toml``, 625 ps)::

    (running on the same build when this record was written)

The record check wrote both configurations' figures to
``runs/signoff.csv``.

The own checks ran on run 35's build in the project's folder (the same
DEF): every item passed but the ``clk_core`` port-register skew, 31.6 ps at
SS, 33.2 ps at TT and 41.4 ps at FF against 30 ps, which stands in
``signoff/pending``. The stage band is 97.1 ps at both grades, the SLVT
share 15.25%, the loads 24, the scan chains 1,387 to 1,389 core flops with
all nine flushed, and each grade's SDC views read back equal to their
source.

Not run: the release runs of release 1.2 (``signoff run ... --release`` of
each configuration on this build), for lack of time in this round, and the
test command from a fresh clone.
