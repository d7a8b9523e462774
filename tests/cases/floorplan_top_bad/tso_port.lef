# Outline of the partition for the floorplan check's test cases
VERSION 5.8 ;
MACRO tso_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 190.000 BY 140.000 ;
END tso_port
END LIBRARY
