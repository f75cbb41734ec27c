4fe8fe4a9efc556f68b5491a977a79249093fa46e318a803fe4d369368239a63  build/final/cocoon_rts.def
