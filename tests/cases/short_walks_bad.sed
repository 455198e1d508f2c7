# Two record credits, so that walks wait for the records ahead of them
s/localparam int RECORD_CREDITS = 8;/localparam int RECORD_CREDITS = 2;/
