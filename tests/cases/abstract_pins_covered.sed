/^    LAYER met3 ;$/a\
      RECT  0 0 5000 5000 ;
