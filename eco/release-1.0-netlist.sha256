9d67be5b01c872f5fe00ef83631ce02b2bd924f7c0fdca9dd9f3634adbe6ea55  build/synth/cocoon_rts.v
