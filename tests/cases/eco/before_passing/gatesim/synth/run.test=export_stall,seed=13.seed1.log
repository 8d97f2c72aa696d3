BENCH FAIL export_stall seed 13 cycle 147: ID reads 5f520100
