diff --git a/doc/interface.rst b/doc/interface.rst
index 34988e6..268b6f0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -501,7 +501,7 @@ with ``apb_pready`` within 16 ``pclk`` cycles.
    * - 0x010 + 4*b
      - ``CONFLICT[b]``
      - core
-     - read; a write clears it
+     - read; any access restarts it
      - 0
      - 32-bit count, wrapping, of the extra cycles that bank ``b`` added to
        groups (one for each read of bank ``b`` beyond a group's first)
@@ -509,8 +509,24 @@ with ``apb_pready`` within 16 ``pclk`` cycles.
 Any other address ends with ``apb_pslverr`` high and reads 0. ``CTRL`` reaches
 the core domain through the handshake within 16 ``pclk`` cycles of a write,
 and both fields are safe to change at any time: the cache never holds a stale
-line, whatever ``CACHE_EN`` does. A counter that counts in the same core cycle
-as a clearing write ends at 0.
+line, whatever ``CACHE_EN`` does.
+
+An access to ``CONFLICT[b]``, read or write, acts in the core cycle in which
+it reaches the core domain. It returns the count as it stood before that
+cycle, and the counter then holds only that cycle's event: 1 if bank ``b``
+added an extra cycle in that cycle and ``COUNT_EN`` is high, else 0. Each read
+therefore returns exactly the extra cycles since the previous access, and
+counters read at intervals lose none. A write restarts the counter in the same
+way and ignores ``apb_pwdata``. Its count is lost, because ``apb_prdata`` is
+undefined for a write.
+
+An access to a core register reaches the core domain a fixed number of
+``clk`` cycles after the ``pclk`` edge of its setup phase, the same for a read
+and a write. The phase of the two clocks can move it by one cycle. An access
+that follows the previous core register access with fewer than two idle
+``pclk`` cycles between them can reach the core domain later, never earlier.
+A group that meets no stall from the groups ahead of it adds its extra cycles
+in fixed cycles after it is taken, whichever bank they come from.
 
 Resets
 ------
