Supply feed points held to the routed layouts
=============================================

Sign-off's IR check feeds each rail only at the points that
``signoff/anhinga_sdi.feeds.toml`` and ``signoff/anhinga_sdi_revb.feeds.toml``
list, where the top level's met5 straps would cross our met4 straps.
``scripts/supply_feeds.py`` writes them from a routed DEF, but only when
someone runs ``make supply-feeds`` or ``make revb-supply-feeds``, and nothing
compared the committed files with the layout. When the single-port field moved
the straps, rev B's committed points stayed those of the first field, and the
first clean ``make signoff`` (a6da2d1) failed rev B's IR check on points that
lay on no wire. They were written again by hand in 93fbb68.

Now every routed layout writes its own points into its build folder as part of
the target that builds it: ``make gds`` writes
``build/flow/anhinga_sdi.feeds.toml`` and ``make revb`` writes
``build/revb/anhinga_sdi_revb.feeds.toml``. ``make signoff`` and ``make
revb-signoff`` depend on those targets, so the points exist before either
sign-off runs. Each configuration has a ``[[rebuilt]]`` entry that holds the
committed file to the built one, so stale points fail the sign-off run by
name. ``make supply-feeds`` and ``make revb-supply-feeds`` still renew the
committed files, now by copying the built ones. The rule for a layout is made
by ``feed_points`` in ``flow/flow.mk`` from the output file, the database and
the DEF, so a later layout gets its own with one line.

Runs
----

The runs used commit 4df7d45 on release 1.0's layouts: rev A's routed DEF as
the flow left it, and rev B cut again from it by ``make revb`` (its DEF came
out with the same sha256, 943aff94). Each revision gives 24 points per rail,
equal to the committed files. For the stale case one point was moved by 10 um
in a scratch copy of the commit, which was then thrown away.

=======================  ============================================  ===============
Configuration            Committed points                              rebuilt
=======================  ============================================  ===============
anhinga_sdi              as committed                                  PASS (1 of 1)
anhinga_sdi              vccd1 at x = 27.25 um moved from y = 450      FAIL
                         to 460 um
anhinga_sdi_revb         as committed                                  PASS (1 of 1)
anhinga_sdi_revb         vssd1 at x = 24.05 um moved from y = 90       FAIL
                         to 100 um
=======================  ============================================  ===============

From ``signoff run signoff/anhinga_sdi.toml --only rebuilt`` on the stale copy::

    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail signoff/anhinga_sdi.feeds.toml: differs from build/flow/anhinga_sdi.feeds.toml
    SIGNOFF FAIL anhinga_sdi (not signed off): 0 passed; failed: rebuilt; ...

=================================  ==========================  ==============================
                                   Before                      After
=================================  ==========================  ==============================
Feed points in the build folder    none                        both revisions, from make gds
                                                               and make revb
Stale committed points are found   by rev B's IR check, and    by the rebuilt check of either
                                   only where they miss a      configuration, at any change
                                   wire
=================================  ==========================  ==============================

Not run: a whole ``make signoff``. That the points are built before the
sign-off runs follows from the make rules (``signoff`` needs ``gds``, and
``revb-signoff`` needs ``revb``). The IR check was not run again, because the
points are unchanged. The rebuilt check compares the whole file, so a change to
the script's header or number format also shows as a difference until ``make
supply-feeds`` renews the committed copy.
