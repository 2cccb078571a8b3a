diff --git a/model/cpc_model.py b/model/cpc_model.py
index ff55444..027fef0 100644
--- a/model/cpc_model.py
+++ b/model/cpc_model.py
@@ -104,6 +104,43 @@ def frame(beats):
     return accepted, errors
 
 
+# halt on frame error
+
+def halt_open_edges(edges, drops=(), status_clears=(), control_writes=(), core_resets=(), halt=False, flag=False):
+    """The clk edges among edges at which the halt lets a beat 0 in, with ENABLE set.
+
+    drops are the edges that accept a beat deciding a drop, status_clears the cfg_clk edges that
+    raise bvalid of a STATUS write clearing FRAME_ERROR, control_writes pairs of the cfg_clk edge
+    that raises bvalid of a CTRL write and the HALT_ON_ERROR value written, and core_resets the
+    edges at which the core is in reset. halt and flag are the values before the earliest of them.
+    """
+    edges = sorted(edges)
+    sets = {drop + 2 for drop in drops}
+    clears = {clear + 1 for clear in status_clears}
+    writes = dict(control_writes)
+    resets = set(core_resets)
+    low = min([edges[0] - 2, *sets, *clears, *writes, *resets])
+
+    # a set wins over a clear at the same edge
+    halted = {}
+    for edge in range(low, edges[-1] - 1):
+        if edge in resets:
+            flag = False
+        elif edge in sets:
+            flag = True
+        elif edge in clears:
+            flag = False
+        halt = writes.get(edge, halt)
+        halted[edge] = halt and flag
+
+    return [edge for edge in edges if not halted[edge - 2]]
+
+
+def first_open_edge(offered, limit=256, **events):
+    open_edges = halt_open_edges(range(offered, offered + limit), **events)
+    return open_edges[0] if open_edges else None
+
+
 def _downsample_unclamped(lanes, cost_shift):
     lanes = np.asarray(lanes, dtype=np.int64)
     if lanes.shape != (BEATS_PER_CTU, LANES):
diff --git a/tests/test_model.py b/tests/test_model.py
index 2e0b8d1..ed84054 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,4 +1,5 @@
 import pathlib
+import re
 import sys
 
 import numpy as np
@@ -199,6 +200,61 @@ def test_framing_ignores_an_unfinished_ctu():
     assert len(accepted) == 1
 
 
+# halt on frame error
+
+def bench_figure(name):
+    text = (ROOT / "tb" / "cpc_tb.sv").read_text()
+    match = re.search(rf"localparam int {name} = (\d+);", text)
+    assert match, f"the testbench has no {name}"
+    return int(match[1])
+
+
+def test_halt_starts_three_edges_after_the_deciding_beat():
+    assert model.halt_open_edges(range(95, 112), drops=[100], halt=True) == list(range(95, 104))
+
+
+def test_halt_clear_lets_every_beat_0_in():
+    edges = range(95, 112)
+    assert model.halt_open_edges(edges, drops=[100]) == list(edges)
+    assert model.halt_open_edges(edges, drops=[100], halt=True, control_writes=[(90, False)]) == list(edges)
+
+
+def test_halt_released_by_status_write():
+    assert model.first_open_edge(104, drops=[100], status_clears=[200], halt=True) == 203
+
+
+def test_halt_released_by_control_write():
+    assert model.first_open_edge(104, drops=[100], control_writes=[(200, False)], halt=True) == 202
+
+
+def test_halt_set_over_a_frame_error_already_set():
+    assert model.halt_open_edges(range(195, 206), control_writes=[(200, True)], flag=True) == list(range(195, 202))
+
+
+@pytest.mark.parametrize("clear, first", [(98, None), (99, None), (100, None), (101, None), (102, 105), (103, 106)])
+def test_halt_clear_against_the_setting_edge(clear, first):
+    assert model.first_open_edge(104, drops=[100], status_clears=[clear], halt=True) == first
+
+
+def test_halt_drop_inside_an_open_stream():
+    edges = range(100, 120)
+    assert model.halt_open_edges(edges, drops=[100, 110], status_clears=[105], halt=True) == [100, 101, 102, 103, 108, 109, 110, 111, 112, 113]
+
+
+def test_halt_cleared_by_core_reset():
+    assert model.first_open_edge(104, drops=[100], core_resets=range(150, 154), halt=True) == 152
+
+
+def test_halt_figures_in_the_bench():
+    last_start = max(offset for offset in range(1, 12) if 100 + offset in model.halt_open_edges(range(101, 112), drops=[100], halt=True))
+    status_release = model.first_open_edge(104, drops=[100], status_clears=[200], halt=True) - 200
+    control_release = model.first_open_edge(104, drops=[100], control_writes=[(200, False)], halt=True) - 200
+    assert (last_start, status_release, control_release) == (3, 3, 2)
+    assert bench_figure("HALT_LAST_START") == last_start
+    assert bench_figure("STATUS_RELEASE") == status_release
+    assert bench_figure("CTRL_RELEASE") == control_release
+
+
 # convolution
 
 def test_convolution_by_hand():
