# Bench runs that ECO 1 adds, one line of plusargs each, after the release's
