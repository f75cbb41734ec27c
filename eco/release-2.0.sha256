1c246ff42796ea83d9e462f3f5607e4ce3f48f5643137d76e52d5db215724b63  build/cocoon_rts40/final/cocoon_rts.def
