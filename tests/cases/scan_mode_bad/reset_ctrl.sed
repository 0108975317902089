/reset_sync u_ring_sync/,/);/s/\.scan_mode *(scan_mode)/.scan_mode  (1'b0)/
