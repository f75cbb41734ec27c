1741537a28b17936c114e43bee5d57c76336e948de80cf020cae4e343f056c5b  build/cocoon_rts40/final/cocoon_rts.def
