--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -24,6 +24,7 @@
 ADDR_COMMIT = 0x0001
 ADDR_CODE = 0x0400
 ALL_CANDIDATES = 0xF
+NO_DIAGONAL = 0x1
 
 STROBE = 1
 RESET = 2
@@ -496,9 +497,11 @@
     stream.code_entry(0, 9, 8, 0x09)
     stream.load_code(2, single_heavy)
     stream.commit(0b0101)
-    stream.note("the diagonal join stays on after CTRL bit 0 is written")
+    stream.note("CTRL bit 0 splits the diagonal pairs of this frame, and its clear joins them again")
     stream.config(ADDR_CTRL, 0x01)
     stream.frame(singles | {(500, 100), (499, 101), (531, 110), (532, 111)})
+    stream.config(ADDR_CTRL, 0x00)
+    stream.frame({(500, 100), (499, 101), (531, 110), (532, 111)})
 
     stream.note("candidate 2 should serve now; writes to it are refused in every phase")
     stream.code_entry(2, 0, 1, 0x0)
@@ -892,6 +895,127 @@
     return stream
 
 
+# DIAGONAL-JOIN DISABLE
+# Column pairs (c - 1, c) across half and segment boundaries, inside each
+# half, at both matrix edges and in the last segment of a row.
+CORNER_EDGES = ((1, 16, 32, 70, 90, 112), (128, 496, 512, 992, 1008, 1023))
+
+
+def corner_pairs(top, edges):
+    # Rows top + 3 k: the upper hit up-left of the lower one, then up-right,
+    # each with the upper row even and then odd.
+    assert top % 2 == 0
+    pixels = set()
+    for index, (upper, lower) in enumerate(((-1, 0), (-1, 0), (0, -1), (0, -1))):
+        y = top + 3 * index
+        for edge in edges:
+            pixels |= {(edge + upper, y), (edge + lower, y + 1)}
+    return pixels
+
+
+def orthogonal_pairs(top, edges):
+    # Vertical pairs in both columns of each edge and a horizontal pair across
+    # it, with the upper row even and then odd.
+    pixels = set()
+    for y in (top, top + 9):
+        for edge in edges:
+            pixels |= {(edge - 1, y), (edge - 1, y + 1), (edge, y + 3), (edge, y + 4)}
+            pixels |= {(edge - 1, y + 6), (edge, y + 6)}
+    return pixels
+
+
+def mixed_shapes(top):
+    pixels = set()
+    # staircase that only corners hold together, and the same thickened
+    pixels |= {(40 + step, top + step) for step in range(6)}
+    pixels |= {(x, top + step) for step in range(6) for x in (80 + step, 81 + step)}
+    # corner and orthogonal path at once, across the half boundary
+    pixels |= {(143, top), (144, top), (144, top + 1)}
+    pixels |= {(175, top), (176, top + 1), (175, top + 1)}
+    # two columns that touch at one corner, joined by a bar five rows down
+    pixels |= {(300, top + 1 + step) for step in range(5)} | {(301, top), (302, top)}
+    pixels |= {(302, top + 1 + step) for step in range(5)} | {(x, top + 6) for x in (300, 301, 302)}
+    # the same without the bar
+    pixels |= {(400, top + 1 + step) for step in range(5)} | {(401, top), (402, top)}
+    pixels |= {(402, top + 1 + step) for step in range(5)}
+    # checkerboard of single pixels, six runs in one half
+    pixels |= {(x, top + 8) for x in range(608, 620, 2)} | {(x, top + 9) for x in range(609, 621, 2)}
+    # runs that touch the run above at its corners, then one that overlaps it
+    pixels |= {(x, top + 11) for x in range(710, 713)} | {(x, top + 12) for x in range(705, 710)}
+    pixels |= {(x, top + 12) for x in range(713, 716)}
+    pixels |= {(x, top + 14) for x in range(740, 743)} | {(x, top + 15) for x in range(739, 742)}
+    return pixels
+
+
+def ordered_frame(stream, items, strobe=True):
+    # Items in stream order: (row, segment, columns) for a transfer, or a CTRL
+    # value for a packet.
+    transfers = [item for item in items if isinstance(item, tuple)]
+    if strobe:
+        stream.strobe()
+    for item in items:
+        if not isinstance(item, tuple):
+            stream.config(ADDR_CTRL, item)
+            continue
+        row, segment, columns = item
+        assert all(column // 32 == segment for column in columns)
+        index = transfers.index(item)
+        kind = FIRST if index == 0 else LAST if index == len(transfers) - 1 else BODY
+        stream.segment(kind, row, segment, sum(1 << (column % 32) for column in columns))
+
+
+def case_diagonal():
+    stream = Stream("diagonal")
+    stream.note("after reset the diagonal join is on")
+    stream.reset()
+    stream.frame(corner_pairs(10, CORNER_EDGES[0]), strobe=False)
+
+    stream.note("NO_DIAGONAL set between frames keeps corner pairs apart in every position")
+    stream.config(ADDR_CTRL, NO_DIAGONAL)
+    stream.frame(corner_pairs(30, CORNER_EDGES[0]) | corner_pairs(50, CORNER_EDGES[1]))
+    stream.note("vertical and horizontal neighbours still join")
+    stream.frame(orthogonal_pairs(80, CORNER_EDGES[0]) | orthogonal_pairs(110, CORNER_EDGES[1])
+                 | {(31, y) for y in range(140, 170)} | {(1023, y) for y in range(140, 170)}
+                 | {(x, 180) for x in range(COLUMNS)})
+    stream.note("diagonal and orthogonal paths together")
+    stream.frame(mixed_shapes(200))
+
+    stream.note("writes to other addresses leave the bit set, and data bits above bit 0 are ignored")
+    stream.commit(0b1110)
+    stream.config(0x0002, 0xFFFF_FFFE)
+    stream.config(0x2000, 0)
+    stream.frame(mixed_shapes(220))
+    stream.config(ADDR_CTRL, 0xFFFF_FFFE)
+    stream.frame(mixed_shapes(240) | corner_pairs(260, CORNER_EDGES[1]))
+    stream.config(ADDR_CTRL, 0x0000_0003)
+
+    stream.note("packets inside a frame, with a corner in the segments right before and after each")
+    ordered_frame(stream, [
+        (40, 3, [116]), (40, 6, [194, 196, 198]), (40, 9, [318]), (40, 12, [401]), (40, 15, [500]),
+        (41, 3, [101, 117]), 0, (41, 6, [195, 197, 199, 210]), (41, 9, [319]), NO_DIAGONAL,
+        (41, 12, [400]), 0xFFFF_FFFE, (41, 15, [499]),
+        (42, 20, [671]), NO_DIAGONAL, (42, 21, [672]),
+        0, (43, 21, [673]), (43, 25, [810]),
+        NO_DIAGONAL, (44, 25, [811]), (45, 27, [880]),
+        (46, 26, []), 0, (46, 27, [881]),
+        NO_DIAGONAL, (47, 27, [882]),
+    ])
+
+    stream.note("packets right after a first transfer, ahead of and after a last one")
+    ordered_frame(stream, [(60, 5, [170]), 0, (61, 5, [171]), (61, 9, [300]), NO_DIAGONAL, (62, 9, [301])])
+    ordered_frame(stream, [(70, 5, [170]), (71, 5, [171])])
+    stream.config(ADDR_CTRL, 0)
+    ordered_frame(stream, [(80, 5, [170]), (81, 5, [171]), NO_DIAGONAL])
+    ordered_frame(stream, [(90, 5, [170]), (91, 5, [171])])
+
+    stream.note("a reset clears the bit")
+    stream.reset()
+    stream.frame(corner_pairs(300, CORNER_EDGES[1]) | mixed_shapes(320), strobe=False)
+    stream.config(ADDR_CTRL, NO_DIAGONAL)
+    stream.frame(corner_pairs(300, CORNER_EDGES[1]) | mixed_shapes(320))
+    return stream
+
+
 CASE_LIST = {
     "workload": case_workload,
     "joins": case_joins,
@@ -904,6 +1028,7 @@
     "dense": case_dense,
     "random": lambda: case_random("random", 909, 40, 0.4),
     "random_dense": lambda: case_random("random_dense", 910, 30, 1.5),
+    "diagonal": case_diagonal,
 }
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -141,6 +141,47 @@
     assert records_of(backwards.frames[0]) == [(0, 20, 20, 1), (0, 20, 16, 1)]
 
 
+# DIAGONAL-JOIN DISABLE
+NO_DIAGONAL = (0, config_word(0x0000, 1))
+
+
+@pytest.mark.parametrize("pixels", [
+    [(20, 31), (21, 32)],
+    [(20, 32), (21, 31)],
+    [(21, 15), (22, 16)],
+    [(21, 16), (22, 15)],
+    [(20, 1023), (21, 1022)],
+])
+def test_no_diagonal_keeps_corners_apart(pixels):
+    section = only_section([NO_DIAGONAL] + frame_transfers(pixels))
+    assert records_of(section.frames[0]) == [(0, 4 * column, 4 * row, 1) for row, column in pixels]
+
+
+def test_no_diagonal_keeps_rows_and_columns():
+    pixels = [(5, 31), (5, 32), (6, 32), (7, 32), (7, 33), (8, 34)]
+    section = only_section([NO_DIAGONAL] + frame_transfers(pixels))
+    assert [record.size for record in section.frames[0].records] == [5, 1]
+
+
+def test_no_diagonal_in_stream_order():
+    # Row 1 touches row 0 at a corner in segments 1 and 3, with a packet
+    # between them each time.
+    def frame(first, second):
+        return [
+            (STROBE, segment_word(KIND_FIRST, 0, 1, 1 << 4)),
+            (0, segment_word(KIND_BODY, 0, 3, 1 << 4)),
+            (0, segment_word(KIND_BODY, 1, 1, 1 << 5)),
+            (0, config_word(0x0000, first)),
+            (0, segment_word(KIND_LAST, 1, 3, 1 << 5)),
+            (0, config_word(0x0000, second)),
+        ]
+
+    # Records leave in entry order: columns 36, 100, then the new runs of row 1
+    section = only_section(frame(0xFF, 1) + frame(0xFFFFFFFE, 0) + frame(0, 0))
+    sizes = [[record.size for record in frame.records] for frame in section.frames]
+    assert sizes == [[2, 1, 1], [1, 2, 1], [2, 2]]
+
+
 def test_unextended_cluster_closes_at_row_end():
     transfers = [
         (STROBE, segment_word(KIND_FIRST, 0, 0, 1 << 5)),
@@ -414,7 +455,8 @@
             if generator.random() < density]
 
 
-def connected_clusters(pixels):
+def connected_clusters(pixels, corners=True):
+    steps = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if corners or dr == 0 or dc == 0]
     remaining = set(pixels)
     clusters = []
     while remaining:
@@ -423,7 +465,7 @@
         while stack:
             row, column = stack.pop()
             members.append((row, column))
-            for neighbour in ((row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)):
+            for neighbour in ((row + dr, column + dc) for dr, dc in steps):
                 if neighbour in remaining:
                     remaining.remove(neighbour)
                     stack.append(neighbour)
@@ -445,6 +487,16 @@
 
 
 @pytest.mark.parametrize("seed", range(4))
+def test_clusters_without_corners_are_4_connected(seed):
+    generator = random.Random(300 + seed)
+    pixels = random_pixels(generator, density=0.05 + 0.08 * seed)
+    section = only_section([NO_DIAGONAL] + frame_transfers(pixels), ct_entries=1024)
+    frame = section.frames[0]
+    assert frame.dropped == 0
+    assert Counter(record.cluster for record in frame.records) == connected_clusters(pixels, corners=False)
+
+
+@pytest.mark.parametrize("seed", range(4))
 def test_decode_of_model_output(seed):
     generator = random.Random(100 + seed)
     transfers = []
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=shapes +seed=7 +stall=5",
       "+test=resets +seed=8 +gap=20 +stall=30 +long=300 +stream_resets",
       "+test=random +seed=9 +gap=15 +stall=25 +long=200",
-      "+test=random +seed=11",
+      "+test=diagonal +seed=11",
       "+test=random_dense +seed=10 +stall=50 +long=600",
       "+test=dense +seed=13 +frame_gap=400"
     ],
