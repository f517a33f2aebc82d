# ======================================================================
# cicely_trk.timeout.toml
# Crossings of the fill timeout, release 1.1 and later
# ======================================================================

[[crossing]]
scheme   = "synchroniser"
from     = ["u_top_ring_node.fill_timeout_change"]
to       = ["u_dump_collector.u_sync_timeout_change*"]
gated_by = ["u_top_ring_node.u_sync_ring_reset*"]
reason   = "the ring node flips the change flag one ring cycle after each FILL_TIMEOUT write, and the collector synchronizes it on clk_qtr"

[[crossing]]
scheme = "qualified"
from   = ["u_top_ring_node.fill_timeout*"]
to     = ["u_dump_collector.timeout_limit*"]
reason = "the limit is held for a whole ring packet after the change flag flips, and the collector copies it only on the synchronized flag"
