# ============================================================================
# route_threads.mk  Thread count of detailed routing
# ============================================================================

# Detailed routing, whose result depends on the thread count, runs on a
# fixed count. In make signoff it runs alone (the tile's before any top
# stage, the top's after the tile's sign-off run), so it takes all but one
# of the machine's 15 cores. The routing stages hash this file, so that a
# new count routes again.
ROUTE_THREADS = 14
