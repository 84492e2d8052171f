===========================================================
Run 13: scan inputs left out of functional setup (rejected)
===========================================================

With the leaves' inverters in their fences and the fences twelve rows high,
we tried to give the hold repair room on the ``scan_in`` paths by not
timing their setup in the flow's sessions (``set_false_path -setup -from
[get_ports scan_in*]`` after the clock tree). The flow's checks passed
(setup +7.69 ps, hold +9.16 ps at FF, no overflow), and the leaves kept
+85.6 ps. But the class report, which reads the constraints as sign-off
does, gave::

    scan                    363   -123.4       3        3  worst 5000 of each group  scan_in -> ... /SI

Sign-off times ``scan_in`` into the SI pins in functional mode under the
crossing bound (run 11's setup report), so this layout would fail its
slack check, and the change was dropped. The hold buffers that the
``reg_clk`` chain heads need do not fit in that bound, so run 14 moves the
chain heads instead.
