b1e944272aeca9e4057924b00f6df110f3347a34597d2862a6db3246a6fc9278  build/cocoon_rts40-eco/final/cocoon_rts.def
