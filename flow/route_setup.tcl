# DETAILED ROUTE THREADS
# The stages up to global route run on NUM_CORES threads. The detailed router alone takes ROUTE_THREADS:
# at 8 threads it took about four hours of a full run (runs full-6 and full-7), while the stages before it
# took under two. The count is fixed in the configuration, since the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
