+test=read_clear +seed=3
