# Flush tracking proof with lane 0 allowed to start a job that flushes, as lane 1 does
/assume (!flush);/d
