0beb3580be6ebd14405f898d6fdc35ebe74bd271776d1c3973c2a16c8dbd8a23  build/final/cocoon_rts.def
