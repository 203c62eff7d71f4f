# A hardened lane's outline for the top level's rule check
VERSION 5.8 ;
MACRO dvu_lane
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END dvu_lane
END LIBRARY
