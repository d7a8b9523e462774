tso_top DEF stand-in, the final routed database
