# hold repair only, because setup repair on the routed channel wires put its
# buffers in the full channels and the worst path came out worse
repair_timing -hold -hold_margin $hold_margin
