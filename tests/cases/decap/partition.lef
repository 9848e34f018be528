# outline of the partition for the bad case wide_gaps.def
VERSION 5.8 ;
MACRO chiton_rx
  CLASS BLOCK ;
  SIZE 1614.72 BY 665.28 ;
END chiton_rx
END LIBRARY
