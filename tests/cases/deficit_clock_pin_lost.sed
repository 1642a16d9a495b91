# Drop every register clock pin from the path reports
/\/CLK (/d
