# Bench runs of ECO 1's testbench, one line of plusargs each: the release's twelve, some with a line map
+test=workload +samples=1000 +line_map=531402
+test=spi +samples=1000
+test=before_run +samples=1000
+test=reset_stream +samples=1000
+test=reset_decode +samples=1000
+test=reset_output +samples=1000
+test=reset_chip +samples=1000
+test=lost_sframe +samples=5000
+test=ring_full +samples=4500
+test=decode_error +samples=500
+test=lock_loss +pll_unlock_ns=300000 +line_map=051423 +samples=1000
+test=lock_loss +pll_unlock_ns=300000 +pll_unlock_fast
