Run 08: a clean pass that stopped in the second ECO round
=========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build folder at commit c206bf1,
which added run 07's three fixes: registers on inner nets of the clock tree moved to a leaf, the
drivers of remaining slew and capacitance violations sized up in the ECO, and port buffers judged
by the one cell on a port's net. It stopped after 72 minutes in the second ECO round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_warp_stack.u_loader.bank_write_even\[19\]$_DFFE_PP_/Q' and net
      'u_warp_stack.bank_write_even\[19\]' at grid (1342800, 738000): found route to 2 pins, expected 3
    Error: eco.tcl, 344 RSZ-0074

The stop came in the shift pass's ``repair_design``, just after setup repair had swapped the pins of
one instance (``Swapped pins on 1 instances``). A swap changes a routed net's pins without its
stored global route. The log does not name the swapped instance, so the link is likely but not
shown. From commit f567fa7 the ECO's setup repair runs with ``-skip_pin_swap``.

The stages before the stop matched run 07 closely::

    cts: 45 registers on inner nets of the tree, 44 moved to a leaf net
    clock clk slow: 8478 registers, latency mean 3.331 min 3.011 max 3.947 ns, skew 0.936 ns
    global route slow: worst setup slack -0.051 ns, worst hold slack 0.142 ns
    clock clk slow: 8478 registers, latency mean 3.013 min 2.710 max 3.405 ns, skew 0.695 ns   (detailed route)
    detail route slow: worst setup slack -0.331 ns, worst hold slack -0.063 ns
    eco: 40 port buffers
    eco round 1 slow: worst setup slack 0.029 ns, worst hold slack 0.052 ns
    eco round 1 fast: worst setup slack 3.010 ns, worst hold slack 0.044 ns

The first round also showed a fault of the new size-up step: an ``sg13g2_o21ai_1`` drove a long net
over the slew limit (2.60 ns against 2.51 ns at the slow corner), and the cell has no larger size::

    eco: _123746_/B is driven by sg13g2_o21ai_1, which has no larger variant

From commit af3e4e0 such a driver gets an ``sg13g2_buf_8`` beside it that takes over its net. Tried
on this run's routed database after ``repair_design``, three drivers were handled (two o21ai_1
buffered, one buf_2 sized to buf_8) and the flow read no slew or capacitance violation after it.
Run 09 started from af3e4e0, before the pin-swap change.
