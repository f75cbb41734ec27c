85ef25e0eb0c5744bde477e169143c16d1e370d449c80c1f7beae8cf840fffb6  build/cocoon_rts40-100/final/cocoon_rts.def
