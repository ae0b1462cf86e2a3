# Reference model of the venc encoder block
