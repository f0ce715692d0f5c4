VERSION 5.8 ;
DESIGN buteo_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 1 ;
  - fifo_0 fakeregfile_64x64 + PLACED ( 1000 1000 N ;
END COMPONENTS
END DESIGN
