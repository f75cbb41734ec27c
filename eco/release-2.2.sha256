cf96bc62f0d1de047d4e0bfcff09b834efb128d92f38d92d0453c98df5064f20  build/cocoon_rts40/final/cocoon_rts.def
