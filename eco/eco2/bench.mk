# ECO 2 BENCH
