# Decision read grant proof without its reader rule, so that the retrainer may request while a registered write holds the SRAM
/assume (!rd_req);/d
