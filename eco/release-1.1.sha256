e0f723f1690e6724eaea7dc28d59dc0722f6b1d24707105814210fc409d44690  build/eco_metal/final/cocoon_rts.def
