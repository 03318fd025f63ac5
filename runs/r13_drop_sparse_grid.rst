Run 13: static drop with the chip straps at twice the assumed pitch
===================================================================

The feed points of sign-off assume one VDD and one VSS TopMetal2 strap of
the chip every 300 um. To bound a sparser chip grid, run 13 judged the
rebuilt base (the layout of run 11, from the working tree) with the straps
every 600 um, from ``flow/feed_points.py --pitch 600``, in a configuration
of its own: ``signoff run signoff/cse_ir600.toml --only power,ir -j 4``.

::

    PASS  power        4 of 4 items passed, 347 s
    PASS  ir           2 of 2 items passed, 712 s
            note: static, with ideal supplies: VDD at the 92 points of power.sources; VSS at the 94 points of power.sources
    figures: power_mw=44.319

=============== ============ ================ ==============
Strap pitch     Feed points  Worst drop       Run
=============== ============ ================ ==============
300 um          184 / 154    0.687 mV, 0.057% run 11a
600 um          92 / 94      1.086 mV, 0.091% run 13
=============== ============ ================ ==============

The block's share of the 3% budget stays below 0.1% at either pitch. Only
power and drop were run with this configuration.
