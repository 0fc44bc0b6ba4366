# metal gaps at short edges
# the kit's deck measures M1.S.1, M2.S.1 and M3.S.1 only between edges
# longer than 36 nm, and its other spacing rules on these layers leave out a
# gap between a long and a short edge, so every facing pair of edges under the
# 18 nm minimum spacing is measured here, whatever their lengths

source($input, $top_cell)
report("metal gaps at short edges", $report)
deep

m1 = input(19, 0)
m2 = input(20, 0)
m3 = input(30, 0)

m1.space(18.nm, projection).output("M1.S.1", "M1.S.1 : two M1 edges closer than 18 nm, at any edge length")
m2.space(18.nm, projection).output("M2.S.1", "M2.S.1 : two M2 edges closer than 18 nm, at any edge length")
m3.space(18.nm, projection).output("M3.S.1", "M3.S.1 : two M3 edges closer than 18 nm, at any edge length")
