35b7606a3debb395954eaafbd8a7277932cb48071044c4f158b5c6b635814e43  build/cocoon_rts40/final/cocoon_rts.def
