# gdc ECO
# No ECO is applied to the frozen design yet.
