# Rename the snoop response's valid net in a copy of the hand-off parasitics, a bad input for the SDC readback
s/^\(\*[0-9]* \)snprsp_valid$/\1snprsp_vld/
