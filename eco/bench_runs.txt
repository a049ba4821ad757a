# Bench runs that ECO 1 adds, one line of plusargs each, after the release's
+test=workload +samples=1000 +line_map=531402
+test=line_map +samples=1000
+test=line_map_load +samples=500
+test=line_map_underflow +samples=1000
+test=line_map_reset +samples=1000
+test=line_map_lock +pll_unlock_ns=400000 +samples=1000
