# ============================================================================
# blocks.lef : partition outline and one cell for layout cases
# ============================================================================

VERSION 5.8 ;

MACRO pcs_lane
  CLASS BLOCK ;
  SIZE 113.562 BY 73.44 ;
END pcs_lane

MACRO CELLx1
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END CELLx1

END LIBRARY
